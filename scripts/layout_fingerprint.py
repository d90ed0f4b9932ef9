import argparse
import hashlib
import struct
import sys

# GDS record types whose payload starts with modification and access dates
DATED = {0x0102, 0x0502}


def gds_digest(path):
    # The dates in BGNLIB and BGNSTR change with every stream-out, so they are hashed as zeros.
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                sys.exit(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                sys.exit(f"{path}: record of length {length}")
            payload = stream.read(length - 4)
            if len(payload) != length - 4:
                sys.exit(f"{path}: truncated record")
            if kind in DATED:
                payload = bytes(24) + payload[24:]
            digest.update(header + payload)
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("build", help="a top build folder with 6_final.odb, .def, .v and .gds")
parser.add_argument("--expect", help="a fingerprint file to compare with")
parser.add_argument("--output")
arguments = parser.parse_args()

lines = []
for name in ("6_final.odb", "6_final.def", "6_final.v"):
    lines.append(f"{file_digest(f'{arguments.build}/{name}')}  {name}")
lines.append(f"{gds_digest(f'{arguments.build}/6_final.gds')}  6_final.gds (dates as zeros)")
text = "\n".join(lines) + "\n"
if arguments.output:
    with open(arguments.output, "w") as stream:
        stream.write(text)
print(text, end="")

if arguments.expect:
    entries = [line.strip() for line in open(arguments.expect)]
    expected = {entry.split(None, 1)[1]: entry.split(None, 1)[0] for entry in entries
                if entry and not entry.startswith("#")}
    actual = {line.split(None, 1)[1]: line.split(None, 1)[0] for line in lines}
    if set(expected) != set(actual):
        sys.exit(f"the fingerprint names {sorted(expected)}, the build {sorted(actual)}")
    differ = [name for name in actual if actual[name] != expected[name]]
    for name in actual:
        print(f"{'same   ' if name not in differ else 'DIFFERS'} {name}")
    if differ:
        sys.exit(f"{arguments.build} differs from {arguments.expect}: {', '.join(differ)}")
