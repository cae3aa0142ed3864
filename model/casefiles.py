from pathlib import Path

from .records import Segment

STIM_DIGITS = 41
EXPECT_DIGITS = 33
STATUS_DIGITS = 9
TDATA_MASK = (1 << 160) - 1


def stim_word(tdata, tuser, tlast):
    return (tlast & 1) << 162 | (tuser & 3) << 160 | (tdata & TDATA_MASK)


def expect_word(word, tlast):
    return (tlast & 1) << 128 | word


def read_hex(path):
    values = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        if set(line) == {"F"}:
            break
        values.append(value)
    return values


def read_stim(case):
    return [(v & TDATA_MASK, (v >> 160) & 3, (v >> 162) & 1) for v in read_hex(Path(case) / "stim.hex")]


def read_expect(case):
    return [(v & ((1 << 128) - 1), (v >> 128) & 1) for v in read_hex(Path(case) / "expect.hex")]


def read_status(case):
    value = int(Path(case, "status.hex").read_text().split()[0], 16)
    return value & 0xFFFFFFFF, value >> 32


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write(f"{v:0{digits}X}\n")
        f.write("F" * digits + "\n")


def write_case(case, beats, block, description):
    case = Path(case)
    case.mkdir(parents=True, exist_ok=True)
    write_hex(case / "stim.hex", [stim_word(*b) for b in beats], STIM_DIGITS)
    write_hex(case / "expect.hex", [expect_word(w, l) for w, l in block.output], EXPECT_DIGITS)
    (case / "status.hex").write_text(f"{block.irq << 32 | block.status:0{STATUS_DIGITS}X}\n")
    (case / "case.txt").write_text(description.strip() + "\n")


def describe_output(output):
    return [f"{'L' if last else ' '} {Segment.decode(word).describe()}" for word, last in output]
