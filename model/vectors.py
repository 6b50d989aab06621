import dataclasses
import pathlib

from model import detector

MAGIC = 0x5EED0100
GRAM_WORDS = 512
MF_WORDS = 704
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def pack_complex(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_complex(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed16((word >> 16) & 0xFFFF), signed16(word & 0xFFFF)


@dataclasses.dataclass
class Slot:
    r0: list
    r1: list
    fields: list
    words: list
    status: int

    def gram_words(self):
        out = []
        for block in (self.r0, self.r1):
            for a in range(16):
                for b in range(16):
                    out.append(pack_complex(*block[a][b]))
        return out

    def mf_words(self):
        return [pack_complex(*value) for field in self.fields for value in field]


@dataclasses.dataclass
class CaseFile:
    config: detector.Config
    slots: list
    comments: list = dataclasses.field(default_factory=list)

    @property
    def symbols_per_slot(self):
        return self.config.symbols_per_slot()


def format_case(case):
    lines = [f"// {text}" for text in case.comments]
    config = case.config
    header = [MAGIC, len(case.slots), config.ctrl, config.active, config.qam16,
              config.noise, case.symbols_per_slot, 0]
    lines.append("// header")
    lines += [f"{word:08x}" for word in header]
    for index, slot in enumerate(case.slots):
        lines.append(f"// slot {index} gram")
        lines += [f"{word:08x}" for word in slot.gram_words()]
        lines.append(f"// slot {index} matched filter")
        lines += [f"{word:08x}" for word in slot.mf_words()]
        lines.append(f"// slot {index} expected symbols")
        lines += [f"{word:08x}" for word in slot.words]
        lines.append(f"// slot {index} expected status")
        lines.append(f"{slot.status:08x}")
    return "\n".join(lines) + "\n"


def read_words(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.extend(int(token, 16) for token in text.split())
    return words


def resolve(name):
    path = pathlib.Path(name)
    if path.exists():
        return path
    return CASES_DIR / (name if name.endswith(".hex") else name + ".hex")


def load_case(name):
    words = read_words(resolve(name))
    if words[0] != MAGIC:
        raise ValueError(f"{name}: bad magic word {words[0]:08x}")
    n_slots = words[1]
    config = detector.Config.from_registers(words[2], words[3], words[4], words[5])
    n_symbols = words[6]
    if n_symbols != config.symbols_per_slot():
        raise ValueError(f"{name}: header symbol count {n_symbols} does not match ACTIVE")
    position = 8
    slots = []
    for _ in range(n_slots):
        gram = [unpack_complex(word) for word in words[position:position + GRAM_WORDS]]
        position += GRAM_WORDS
        mf = [unpack_complex(word) for word in words[position:position + MF_WORDS]]
        position += MF_WORDS
        expected = words[position:position + n_symbols]
        position += n_symbols
        status = words[position]
        position += 1
        r0 = [gram[a * 16:(a + 1) * 16] for a in range(16)]
        r1 = [gram[256 + a * 16:256 + (a + 1) * 16] for a in range(16)]
        slots.append(Slot(r0=r0, r1=r1, fields=[mf[:352], mf[352:]],
                          words=expected, status=status))
    if position != len(words):
        raise ValueError(f"{name}: {len(words) - position} words after the last slot")
    return CaseFile(config=config, slots=slots)


def compare_slot(expected_words, expected_status, words, status):
    """Return a list of mismatch descriptions (empty when equal)."""
    problems = []
    if len(words) != len(expected_words):
        problems.append(f"symbol count {len(words)}, expected {len(expected_words)}")
    for index, (got, want) in enumerate(zip(words, expected_words)):
        if got != want:
            problems.append(f"symbol {index}: {got:08x}, expected {want:08x}")
    if status != expected_status:
        problems.append(f"status {status:08x}, expected {expected_status:08x}")
    return problems


def check_case(case):
    problems = []
    for index, slot in enumerate(case.slots):
        result = detector.run_slot(slot.r0, slot.r1, slot.fields, case.config)
        for text in compare_slot(slot.words, slot.status, result.words, result.status):
            problems.append(f"slot {index}: {text}")
    return problems
