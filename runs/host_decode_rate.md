# Host trace decode rate

Tools: Python 3.11.7, the host package `reunion_pod` 3.0.0 as at commit d231da3,
installed into `build/venv` by `make venv` and `pip install --no-deps ./host`.

A full trace ring is 4,194,304 records. The Host software guide works out the USB
time of reading it from the interface's figures (1.1 to 2 s), and we wanted to know
whether the host's own decoding is small beside that. It is not.

The script below builds one million trace records of the five event kinds (B, R, AW,
W, AR in turn, random ID and payload) as four words each, then decodes every record
with `decoders.decode_trace` and writes it with the package's JSON lines writer, and
then again with its CSV writer. Both write to memory, not to a file, and the block
reads and the transport are not in the loop.

```python
import io, random, time
from reunion_pod import decoders
random.seed(1)
count = 1000000
words = []
for n in range(count):
    value = (n % 5) | (n % 4) << 3 | (1000 + n) << 5 | random.getrandbits(8) << 45 | random.getrandbits(73) << 53
    words.append([(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)])
for form in ("jsonl", "csv"):
    out = io.StringIO()
    writer = decoders.JsonLinesWriter(out) if form == "jsonl" else decoders.CsvWriter(out, decoders.TRACE_COLUMNS)
    start = time.perf_counter()
    for index, record_words in enumerate(words):
        writer.write(decoders.decode_trace(record_words, index))
    elapsed = time.perf_counter() - start
    print(f"{form}: {count} records in {elapsed:.2f} s, {elapsed / count * 1e6:.2f} us a record, "
          f"{len(out.getvalue()) / count:.0f} bytes a line")
```

It ran twice on the shared build machine (15 cores), with a load average of about 30
and then about 10 from other jobs:

```
jsonl: 1000000 records in 11.58 s, 11.58 us a record, 132 bytes a line
csv: 1000000 records in 12.72 s, 12.72 us a record, 62 bytes a line

jsonl: 1000000 records in 13.55 s, 13.55 us a record, 132 bytes a line
csv: 1000000 records in 15.34 s, 15.34 us a record, 62 bytes a line
```

| Full ring, 4,194,304 records | JSON lines | CSV |
|---|---|---|
| decode and write | 48.6 to 56.8 s | 53.4 to 64.3 s |
| output | 554 MB | 260 MB |
| USB transfer, worked out | 1.1 to 2 s | 1.1 to 2 s |

So a full trace read is bound by the host's decoding, at about a minute, and not by
the FT232H. The figures vary by a fifth between two runs on a loaded machine, and a
host with a faster core will do better. Not measured: the whole `pod read trace` path
(the fake pod is Python as well, so a run through it would time the fake too),
writing to a disk, and any run on real hardware.
