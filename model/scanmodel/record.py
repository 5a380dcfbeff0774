"""Verdict of one record under a query.

We read the record twice. A structural pass applies the card's malformed rules,
which look only at brackets, quotes and backslashes. A second pass walks the
object like a parser, hands each value on a queried path to its paths (first
value wins) and notes anything that is not valid JSON, because the card's
verdict on such a record is not fixed and tests must not depend on it.
"""
import sys
from dataclasses import dataclass

BLANK = b" \t\r"
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

ESCAPES = {
    ord('"'): ord('"'), ord("\\"): ord("\\"), ord("/"): ord("/"), ord("b"): 0x08,
    ord("f"): 0x0C, ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09,
}
HEX_DIGITS = b"0123456789abcdefABCDEF"
DIGITS = b"0123456789"

OPS = {
    "off": 0, "int_eq": 1, "int_range": 2, "str_eq": 3, "str_prefix": 4,
    "is_true": 5, "is_false": 6, "is_null": 7, "exists": 8,
}

TRUE, FALSE, UNKNOWN = "true", "false", "unknown"


@dataclass
class Value:
    kind: str                  # string, number, true, false, null, object, array, unknown
    text: bytes = b""          # decoded string up to its first \u, or the number token
    escape_u: int = -1         # decoded position of the first \u in a string, -1 if none


@dataclass
class Verdict:
    outcome: str               # accept, reject, host, malformed, blank
    fixed: bool = True         # False when the document leaves the verdict open
    note: str = ""


class _Invalid(Exception):
    pass


def is_blank(record):
    return all(byte in BLANK for byte in record)


def is_malformed(record):
    position = 0
    while position < len(record) and record[position] in BLANK:
        position += 1
    if position == len(record) or record[position] != ord("{"):
        return True

    depth = 0
    in_string = False
    escape = False
    closed = False
    for byte in record[position:]:
        if in_string:
            if escape:
                escape = False
            elif byte == ord("\\"):
                escape = True
            elif byte == ord('"'):
                in_string = False
            continue

        if closed:
            if byte not in BLANK:
                return True
            continue

        if byte == ord('"'):
            in_string = True
        elif byte in b"{[":
            depth += 1
        elif byte in b"}]":
            depth -= 1
            if depth < 0:
                return True
            if depth == 0:
                closed = True
    return in_string or depth != 0


class _Walker:
    def __init__(self, record, paths):
        self.data = record
        self.position = 0
        self.paths = paths
        self.values = [None] * len(paths)

    def fail(self, why):
        raise _Invalid(f"{why} at byte {self.position}")

    def peek(self):
        if self.position >= len(self.data):
            self.fail("unexpected end")
        return self.data[self.position]

    def skip_blank(self):
        while self.position < len(self.data) and self.data[self.position] in BLANK:
            self.position += 1

    def expect(self, byte):
        self.skip_blank()
        if self.peek() != byte:
            self.fail(f"expected {chr(byte)!r}")
        self.position += 1

    def string(self):
        """Decoded bytes up to the first \\u, and the decoded position of that \\u."""
        self.expect(ord('"'))
        decoded = bytearray()
        escape_u = -1
        while True:
            byte = self.peek()
            self.position += 1
            if byte == ord('"'):
                return bytes(decoded), escape_u
            if byte < 0x20:
                self.fail("control byte in string")
            if byte != ord("\\"):
                if escape_u < 0:
                    decoded.append(byte)
                continue

            code = self.peek()
            self.position += 1
            if code in ESCAPES:
                if escape_u < 0:
                    decoded.append(ESCAPES[code])
            elif code == ord("u"):
                digits = self.data[self.position:self.position + 4]
                if len(digits) != 4 or any(d not in HEX_DIGITS for d in digits):
                    self.fail("bad \\u escape")
                self.position += 4
                if escape_u < 0:
                    escape_u = len(decoded)
            else:
                self.fail("bad escape")

    def token_end(self):
        if self.position < len(self.data) and self.data[self.position] not in b",}]" + BLANK:
            self.fail("bad token")

    def number(self):
        start = self.position
        data = self.data
        if data[self.position:self.position + 1] in (b"-", b"+"):
            self.position += 1

        def digits():
            begin = self.position
            while self.position < len(data) and data[self.position] in DIGITS:
                self.position += 1
            if self.position == begin:
                self.fail("bad number")

        digits()
        if data[self.position:self.position + 1] == b".":
            self.position += 1
            digits()
        if data[self.position:self.position + 1] in (b"e", b"E"):
            self.position += 1
            if data[self.position:self.position + 1] in (b"-", b"+"):
                self.position += 1
            digits()
        self.token_end()
        return data[start:self.position]

    def literal(self, word):
        if self.data[self.position:self.position + len(word)] != word:
            self.fail("bad literal")
        self.position += len(word)
        self.token_end()

    def value(self, level, matching):
        """Read one value. matching lists the paths that reach into it, and
        level is the level its keys would have."""
        self.skip_blank()
        byte = self.peek()
        if byte == ord("{"):
            self.object(level, matching)
            return Value("object")
        if byte == ord("["):
            self.array()
            return Value("array")
        if byte == ord('"'):
            text, escape_u = self.string()
            return Value("string", text, escape_u)
        if byte in b"-+" or byte in DIGITS:
            return Value("number", self.number())
        for word in (b"true", b"false", b"null"):
            if byte == word[0]:
                self.literal(word)
                return Value(word.decode())
        self.fail("bad value")

    def object(self, level, matching):
        self.expect(ord("{"))
        self.skip_blank()
        if self.peek() == ord("}"):
            self.position += 1
            return
        while True:
            key, escape_u = self.string()
            self.expect(ord(":"))

            if escape_u >= 0:
                # The card cannot compare this key, so every path that could pass
                # through it is undecided unless it already has its value.
                for p in matching:
                    if len(self.paths[p]) >= level and self.values[p] is None:
                        self.values[p] = Value("unknown")
                self.value(level + 1, [])
            else:
                here = [p for p in matching
                        if len(self.paths[p]) >= level and self.paths[p][level - 1] == key]
                deeper = [p for p in here if len(self.paths[p]) > level]
                found = self.value(level + 1, deeper)
                for p in here:
                    if len(self.paths[p]) == level and self.values[p] is None:
                        self.values[p] = found

            self.skip_blank()
            byte = self.peek()
            self.position += 1
            if byte == ord("}"):
                return
            if byte != ord(","):
                self.fail("expected ',' or '}'")

    def array(self):
        self.expect(ord("["))
        self.skip_blank()
        if self.peek() == ord("]"):
            self.position += 1
            return
        while True:
            self.value(0, [])
            self.skip_blank()
            byte = self.peek()
            self.position += 1
            if byte == ord("]"):
                return
            if byte != ord(","):
                self.fail("expected ',' or ']'")


def path_values(record, paths):
    """Values of the paths, None where a path is not found.

    Raises _Invalid when the record is not JSON that the card reads exactly.
    """
    walker = _Walker(bytes(record), [[bytes(k) for k in path] for path in paths])
    walker.skip_blank()

    # A record of 8192 bytes can nest 4096 levels deep, and the walker recurses
    # twice per level.
    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 2 * len(walker.data) + 1000))
    try:
        walker.object(1, list(range(len(paths))))
    finally:
        sys.setrecursionlimit(limit)
    walker.skip_blank()
    if walker.position != len(walker.data):
        walker.fail("bytes after the object")
    return walker.values


def integer(value):
    """Signed 64-bit value of a number token, or None when an integer test is unknown."""
    token = value.text
    if any(byte in b".eE" for byte in token):
        return None
    number = int(token)
    if number < INT64_MIN or number > INT64_MAX:
        return None
    return number


def compare(slot, value):
    op = OPS[slot.op] if isinstance(slot.op, str) else slot.op
    if op == 0:
        return FALSE
    if value is None:
        return FALSE
    if value.kind == "unknown":
        return UNKNOWN

    if op in (1, 2):
        if value.kind != "number":
            return FALSE
        number = integer(value)
        if number is None:
            return UNKNOWN
        if op == 1:
            return TRUE if number == slot.low else FALSE
        return TRUE if slot.low <= number <= slot.high else FALSE

    if op in (3, 4):
        if value.kind != "string":
            return FALSE
        constant = bytes(slot.const)
        if op == 3:
            if value.escape_u >= 0:
                return UNKNOWN
            return TRUE if value.text == constant else FALSE
        if 0 <= value.escape_u < len(constant):
            return UNKNOWN
        return TRUE if value.text[:len(constant)] == constant else FALSE

    if op == 5:
        return TRUE if value.kind == "true" else FALSE
    if op == 6:
        return TRUE if value.kind == "false" else FALSE
    if op == 7:
        return TRUE if value.kind == "null" else FALSE
    if op == 8:
        return TRUE
    raise ValueError(f"unknown comparator op {op}")


def predicate(outcomes, products):
    result = FALSE
    for product in products:
        if product.care == 0:
            continue
        term = TRUE
        for s, outcome in enumerate(outcomes):
            if not product.care >> s & 1:
                continue
            if product.invert >> s & 1 and outcome != UNKNOWN:
                outcome = FALSE if outcome == TRUE else TRUE
            if outcome == FALSE:
                term = FALSE
                break
            if outcome == UNKNOWN:
                term = UNKNOWN
        if term == TRUE:
            return TRUE
        if term == UNKNOWN:
            result = UNKNOWN
    return result


def evaluate(record, query):
    """Verdict of one record, without its newline, under a compiled-query description."""
    record = bytes(record)
    if is_blank(record):
        return Verdict("blank")
    if is_malformed(record):
        return Verdict("malformed")

    try:
        values = path_values(record, query.paths)
        fixed, note = True, ""
    except _Invalid as error:
        return Verdict("host", fixed=False, note=str(error))

    outcomes = [compare(slot, values[slot.path] if slot.path < len(values) else None)
                for slot in query.slots]
    result = predicate(outcomes, query.products)
    outcome = {TRUE: "accept", FALSE: "reject", UNKNOWN: "host"}[result]
    return Verdict(outcome, fixed, note)
