# Test images for pod flash in the layout of an ECP5 bitstream
PREAMBLE = bytes.fromhex('ffffbdb3')
CRC_RESET = bytes.fromhex('3b000000')
VERIFY_ID = bytes.fromhex('e2000000')
LFE5U_85F = 0x41113043
LFE5U_25F = 0x41111043

COMMENT = ('Part: LFE5U-85F-8CABGA381',
           'Test image built by tests/host/bitstream_image.py')
SIZE = 10000
BLANK_PAGE = 5


def comment_block(lines, closed=True):
    text = b'\x00'.join(line.encode('ascii') for line in lines)
    return b'\xff\x00' + text + (b'\x00\xff' if closed else b'')


def filler(start, size):
    data = bytearray((number * 37 + 11) & 0xFF for number in range(start, size))
    for number in range(BLANK_PAGE * 256, (BLANK_PAGE + 1) * 256):
        if start <= number < size:
            data[number - start] = 0xFF
    return bytes(data)


def build(comment_present=True, comment=COMMENT, closed=True, preamble=True,
          preamble_at=None, dummy=4, verify_id=True, idcode=LFE5U_85F, size=SIZE):
    head = comment_block(tuple(comment), closed) if comment_present else b''

    # FF padding up to the preamble, as the dummy bytes ahead of it
    if preamble_at is not None:
        if preamble_at < len(head):
            raise ValueError(f'preamble at {preamble_at} would overlap the comment block')
        head += b'\xff' * (preamble_at - len(head))
    if preamble:
        head += PREAMBLE

    head += b'\xff' * dummy + CRC_RESET
    if verify_id:
        head += VERIFY_ID + idcode.to_bytes(4, 'big')
    if len(head) > size:
        raise ValueError(f'header of {len(head)} bytes is longer than the image')
    image = head + filler(len(head), size)

    # layout guards
    if image.count(PREAMBLE) != int(preamble):
        raise ValueError('the filler holds a preamble of its own')
    if image.count(VERIFY_ID) != int(verify_id):
        raise ValueError('the filler holds a VERIFY_ID of its own')
    if comment_present and not closed and b'\x00\xff' in image[1:]:
        raise ValueError('the open comment block is closed by a later 00 FF')
    return image


def from_case(case):
    """The image of one entry of tests/cases/host/flash_images.toml."""
    if 'raw' in case:
        return bytes.fromhex(case['raw'])
    return build(**case.get('image', {}))
