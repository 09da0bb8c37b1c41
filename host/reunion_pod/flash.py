"""Configuration flash update through FLASH_CONTROL and FLASH_DATA."""

import time

from .errors import FlashError
from .registers import address, register

READ_ID = 0x9F
READ = 0x03
READ_STATUS = 0x05
WRITE_ENABLE = 0x06
PAGE_PROGRAM = 0x02
SECTOR_ERASE = 0x20

STATUS_BUSY = 0x01
STATUS_WRITE_ENABLE = 0x02

SECTOR = 4096
PAGE = 256
TRANSFER = 4
BATCH_TRANSFERS = 64

# bitstream header
COMMENT_OPEN = b"\xff\x00"
COMMENT_CLOSE = b"\x00\xff"
PREAMBLE = b"\xff\xff\xbd\xb3"
VERIFY_ID = b"\xe2\x00\x00\x00"
IDCODE = b"\x41\x11\x30\x43"
HEADER_SPAN = 4096
COMMAND_SPAN = 64


def _control(**values):
    return register("FLASH_CONTROL").pack(**values)


def _pack(data):
    """Bytes of one transfer, the first in bits 7 to 0."""
    return int.from_bytes(bytes(data), "little")


def _command(opcode, flash_address):
    # addresses go most significant byte first
    return bytes([opcode]) + flash_address.to_bytes(3, "big")


def _shown(data):
    return data.hex(" ").upper()


def check_image(image):
    """Offset of the LFE5U-85F IDCODE in the bitstream; FlashError naming the failed check otherwise."""
    start = 0
    if image[:2] == COMMENT_OPEN:
        # an empty block is FF 00 FF, so the close may reuse the opening 00
        close = image.find(COMMENT_CLOSE, 1, HEADER_SPAN)
        if close < 0:
            raise FlashError("image", 0, f"comment block opened by FF 00 is not closed by 00 FF "
                                         f"in the first {HEADER_SPAN} bytes")
        start = close + len(COMMENT_CLOSE)

    preamble = image.find(PREAMBLE, start, HEADER_SPAN)
    if preamble < 0:
        raise FlashError("image", start, f"preamble {_shown(PREAMBLE)} not found in the first "
                                         f"{HEADER_SPAN} bytes")

    # the IDCODE must end inside the window as well
    commands = preamble + len(PREAMBLE)
    verify = image.find(VERIFY_ID, commands, commands + COMMAND_SPAN - len(IDCODE))
    if verify < 0:
        raise FlashError("image", commands, f"VERIFY_ID {_shown(VERIFY_ID)} and its IDCODE not found "
                                            f"in the {COMMAND_SPAN} bytes after the preamble")

    offset = verify + len(VERIFY_ID)
    code = image[offset:offset + len(IDCODE)]
    if code != IDCODE:
        found = _shown(code) if len(code) == len(IDCODE) else "cut short by the end of the file"
        raise FlashError("image", offset, f"IDCODE after VERIFY_ID is {found}, the LFE5U-85F's is "
                                          f"{_shown(IDCODE)}")
    return offset


class Flash:
    def __init__(self, pod, progress=None):
        self.pod = pod
        self.progress = progress or (lambda text: None)
        self.control = address("FLASH_CONTROL")
        self.data = address("FLASH_DATA")

    # one chip-select period at a time
    def _transfer(self, target, data):
        target.write_register(self.control, _control(chip_select=1, length=len(data) - 1))
        target.write_register(self.data, _pack(data))

    def _deselect(self, target):
        target.write_register(self.control, 0)

    def _simple(self, data):
        self._transfer(self.pod, data)
        received = self.pod.read_register(self.data)
        self._deselect(self.pod)
        return received

    def identify(self, size):
        word = self._simple([READ_ID, 0, 0, 0])
        manufacturer = word >> 8 & 0xFF
        memory_type = word >> 16 & 0xFF
        capacity = word >> 24 & 0xFF
        seen = f"JEDEC ID {manufacturer:02x} {memory_type:02x} {capacity:02x}"
        if manufacturer in (0x00, 0xFF):
            raise FlashError("identify", 0, f"{seen}, no flash answers")
        if capacity >= 32 or 2**capacity < size:
            raise FlashError("identify", 0, f"{seen}, too small for an image of {size} bytes")
        return manufacturer, memory_type, capacity

    def _write_enable(self, step, flash_address):
        self._transfer(self.pod, [WRITE_ENABLE])
        self._deselect(self.pod)
        status = self._simple([READ_STATUS, 0]) >> 8 & 0xFF
        if not status & STATUS_WRITE_ENABLE:
            raise FlashError(step, flash_address, f"status 0x{status:02x} after WRITE ENABLE, latch clear")

    def _wait_ready(self, step, flash_address, timeout):
        pod = self.pod
        self._transfer(pod, [READ_STATUS])
        start = time.monotonic()
        try:
            while True:
                expired = time.monotonic() - start >= timeout
                pod.write_register(self.data, 0)
                status = pod.read_register(self.data) & 0xFF
                if not status & STATUS_BUSY:
                    return
                if expired:
                    raise FlashError(step, flash_address,
                                     f"still busy {time.monotonic() - start:.3g} s after the command "
                                     f"(status 0x{status:02x})")
                time.sleep(pod.timeouts.poll_interval)
        finally:
            self._deselect(pod)

    def erase(self, size):
        sectors = (size + SECTOR - 1) // SECTOR
        for number in range(sectors):
            flash_address = number * SECTOR
            self._write_enable("erase", flash_address)
            self._transfer(self.pod, _command(SECTOR_ERASE, flash_address))
            self._deselect(self.pod)
            self._wait_ready("erase", flash_address, self.pod.timeouts.flash_erase)
            self.progress(f"erased {number + 1} of {sectors} sectors")
        return sectors

    def program(self, image):
        pages = [start for start in range(0, len(image), PAGE)
                 if any(byte != 0xFF for byte in image[start:start + PAGE])]
        for number, start in enumerate(pages):
            self._write_enable("program", start)
            content = image[start:start + PAGE]
            with self.pod.batch() as batch:
                self._transfer(batch, _command(PAGE_PROGRAM, start))
                length = None
                for offset in range(0, len(content), TRANSFER):
                    chunk = content[offset:offset + TRANSFER]
                    if len(chunk) != length:
                        length = len(chunk)
                        batch.write_register(self.control, _control(chip_select=1, length=length - 1))
                    batch.write_register(self.data, _pack(chunk))
                self._deselect(batch)
            self._wait_ready("program", start, self.pod.timeouts.flash_program)
            if number % 64 == 63 or number == len(pages) - 1:
                self.progress(f"programmed {number + 1} of {len(pages)} pages")
        return len(pages)

    def compare(self, image):
        self._transfer(self.pod, _command(READ, 0))
        length = None
        try:
            step = TRANSFER * BATCH_TRANSFERS
            for block in range(0, len(image), step):
                replies = []
                with self.pod.batch() as batch:
                    for offset in range(block, min(block + step, len(image)), TRANSFER):
                        chunk = image[offset:offset + TRANSFER]
                        if len(chunk) != length:
                            length = len(chunk)
                            batch.write_register(self.control, _control(chip_select=1, length=length - 1))
                        batch.write_register(self.data, 0)
                        replies.append((offset, chunk, batch.read_register(self.data)))
                for offset, chunk, reply in replies:
                    read = reply.value.to_bytes(4, "little")[:len(chunk)]
                    if read != chunk:
                        where = next(index for index in range(len(chunk)) if read[index] != chunk[index])
                        raise FlashError("compare", offset + where,
                                         f"read 0x{read[where]:02x}, image holds 0x{chunk[where]:02x}")
                if block // step % 64 == 63:
                    self.progress(f"compared {block + step} of {len(image)} bytes")
        finally:
            self._deselect(self.pod)
        return len(image)


def update(pod, image, progress=None):
    check_image(image)
    flash = Flash(pod, progress)
    identity = flash.identify(len(image))
    sectors = flash.erase(len(image))
    pages = flash.program(image)
    compared = flash.compare(image)
    return {"identity": identity, "bytes": len(image), "sectors": sectors, "pages": pages,
            "compared": compared}
