import json
import random
import re

import pytest

from scanmodel import records
from scanmodel.query import from_dict
from scanmodel.record import evaluate, is_malformed


def query(paths, slots, products=None):
    if products is None:
        products = [{"care": [s]} for s in range(len(slots))]
    return from_dict({"query_id": 1, "paths": paths, "slots": slots, "products": products})


def verdict(record, paths, slots, products=None):
    result = evaluate(record, query(paths, slots, products))
    assert result.fixed, result.note
    return result.outcome


def single(record, path, op, **constants):
    return verdict(record, [path], [dict(op=op, path=0, **constants)])


# Straightforward JSON reading, for well-formed records without \u escapes
def first_wins(pairs):
    out = {}
    for key, value in pairs:
        out.setdefault(key, value)
    return out


def reference(record, q):
    text = record.decode()
    if not text.strip(" \t\r"):
        return "blank"
    document = json.loads(text, object_pairs_hook=first_wins)
    values = []
    for path in q.paths:
        node = document
        for key in path:
            if isinstance(node, dict) and key.decode() in node:
                node = node[key.decode()]
            else:
                node = KeyError
                break
        values.append(node)

    outcomes = []
    for slot in q.slots:
        value = values[slot.path]
        if value is KeyError or slot.op == "off":
            outcomes.append(False)
        elif slot.op in ("int_eq", "int_range"):
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                outcomes.append(False)
            elif isinstance(value, float) or not -(1 << 63) <= value < (1 << 63):
                outcomes.append(None)
            elif slot.op == "int_eq":
                outcomes.append(value == slot.low)
            else:
                outcomes.append(slot.low <= value <= slot.high)
        elif slot.op in ("str_eq", "str_prefix"):
            if not isinstance(value, str):
                outcomes.append(False)
            elif slot.op == "str_eq":
                outcomes.append(value.encode() == slot.const)
            else:
                outcomes.append(value.encode().startswith(slot.const))
        elif slot.op == "exists":
            outcomes.append(True)
        else:
            wanted = {"is_true": True, "is_false": False, "is_null": None}[slot.op]
            outcomes.append(value is wanted)

    result = False
    for product in q.products:
        if not product.care:
            continue
        term = True
        for s, outcome in enumerate(outcomes):
            if product.care >> s & 1:
                if outcome is not None and product.invert >> s & 1:
                    outcome = not outcome
                if outcome is False:
                    term = False
                    break
                if outcome is None:
                    term = None
        if term is True:
            return "accept"
        if term is None:
            result = None
    return "host" if result is None else "reject"


SHIPPED = [["status"]], [{"op": "str_eq", "path": 0, "const": "shipped"}]


# Blank and malformed records

@pytest.mark.parametrize("record", [b"", b" ", b"\t\r  \t", b"\r"])
def test_blank(record):
    assert verdict(record, *SHIPPED) == "blank"


@pytest.mark.parametrize("record", [
    b"x", b'"status"', b"[]", b" ]{}",
    b'{"a":1}}', b'{"a":1}]', b"{", b'{"a":{"b":1}',
    b'{"a":"open', b'{"a":"x\\"}',
    b'{"a":1} {"b":2}', b'{"a":1} x', b'{"a":1}\x0c',
])
def test_malformed(record):
    assert verdict(record, *SHIPPED) == "malformed"


@pytest.mark.parametrize("record", [
    b'{"status":"shipped"}', b'  {"status":"shipped"} \t\r', b'{"a":"}]]"}', b'{"a":"\\\\"}',
])
def test_not_malformed(record):
    assert not is_malformed(record)


def test_bracket_kind_is_not_checked():
    # Counts balance, so it is not malformed, and the verdict is left open
    result = evaluate(b'{"a":[1}]', query(*SHIPPED))
    assert result.outcome != "malformed"
    assert not result.fixed


def test_malformed_wins_over_predicate():
    assert verdict(b'{"status":"shipped"} 1', *SHIPPED) == "malformed"


# Paths

def test_nested_path_and_missing_path():
    record = b'{"user":{"address":{"city":"Berlin"}}}'
    assert single(record, ["user", "address", "city"], "str_eq", const="Berlin") == "accept"
    assert single(record, ["user", "city"], "exists") == "reject"
    assert single(record, ["user", "address", "city", "x"], "exists") == "reject"


def test_missing_path_is_false_even_inverted():
    paths = [["a"]]
    slots = [{"op": "is_null", "path": 0}]
    assert verdict(b'{"b":null}', paths, slots) == "reject"
    assert verdict(b'{"b":null}', paths, slots, [{"care": [0], "invert": [0]}]) == "accept"


def test_arrays_are_never_entered():
    record = b'{"a":[{"b":1}],"c":[[{"d":true}]]}'
    assert single(record, ["a", "b"], "exists") == "reject"
    assert single(record, ["a"], "exists") == "accept"
    assert single(record, ["c", "d"], "is_true") == "reject"


def test_keys_inside_unqueried_objects_do_not_match():
    record = b'{"x":{"status":"shipped"},"status":"pending"}'
    assert verdict(record, *SHIPPED) == "reject"


def test_first_value_wins():
    assert single(b'{"a":1,"a":2}', ["a"], "int_eq", low=1) == "accept"
    assert single(b'{"a":1,"a":2}', ["a"], "int_eq", low=2) == "reject"
    record = b'{"a":5,"a":{"b":2}}'
    assert single(record, ["a", "b"], "int_eq", low=2) == "accept"
    record = b'{"a":{"b":1},"a":{"b":2}}'
    assert single(record, ["a", "b"], "int_eq", low=1) == "accept"


def test_object_value_on_path():
    assert single(b'{"a":{"b":1}}', ["a"], "exists") == "accept"
    assert single(b'{"a":{"b":1}}', ["a"], "is_null") == "reject"


@pytest.mark.parametrize("escape,decoded", [
    (b'\\"', b'"'), (b"\\\\", b"\\"), (b"\\/", b"/"), (b"\\b", b"\b"),
    (b"\\f", b"\f"), (b"\\n", b"\n"), (b"\\r", b"\r"), (b"\\t", b"\t"),
])
def test_escapes_in_keys_and_values(escape, decoded):
    key_record = b'{"k' + escape + b'y":1}'
    assert single(key_record, [b"k" + decoded + b"y"], "int_eq", low=1) == "accept"
    value_record = b'{"v":"a' + escape + b'b"}'
    assert single(value_record, ["v"], "str_eq", const=b"a" + decoded + b"b") == "accept"
    assert single(value_record, ["v"], "str_prefix", const=b"a" + decoded) == "accept"
    assert single(value_record, ["v"], "str_eq", const=b"a" + escape + b"b") == "reject"


# The \u key rule

def test_u_key_makes_path_unknown():
    assert single(b'{"\\u0061":5}', ["a"], "int_eq", low=5) == "host"


def test_u_key_does_not_override_earlier_value():
    assert single(b'{"a":5,"\\u0061":6}', ["a"], "int_eq", low=5) == "accept"


def test_u_key_then_real_key_stays_unknown():
    assert single(b'{"\\u0061":6,"a":5}', ["a"], "int_eq", low=5) == "host"


def test_u_key_reaches_deeper_paths_only_when_matching_at_parent():
    record = b'{"x":{"\\u0062":{"c":1}},"y":1}'
    assert single(record, ["x", "b", "c"], "int_eq", low=1) == "host"
    assert single(record, ["x"], "exists") == "accept"
    assert single(record, ["z", "b"], "exists") == "reject"
    assert single(record, ["y"], "int_eq", low=1) == "accept"


def test_u_key_value_is_read_as_unmatched():
    # The value under the \u key is not searched, so "a" inside it is no match
    record = b'{"\\u0078":{"a":1}}'
    assert single(record, ["a"], "exists") == "host"
    record = b'{"q":0,"w":{"\\u0078":{"a":1}}}'
    assert single(record, ["a"], "exists") == "reject"


def test_u_escape_in_value_is_not_a_key_rule():
    assert single(b'{"a":"\\u0041"}', ["a"], "exists") == "accept"
    assert single(b'{"a":"\\u0041"}', ["a"], "is_null") == "reject"


# Comparators

@pytest.mark.parametrize("text,op,constants,expected", [
    (b"7", "int_eq", {"low": 7}, "accept"),
    (b"7", "int_eq", {"low": 8}, "reject"),
    (b"-3", "int_range", {"low": -5, "high": -3}, "accept"),
    (b"-6", "int_range", {"low": -5, "high": -3}, "reject"),
    (b"5", "int_range", {"low": 6, "high": 4}, "reject"),
    (b'"7"', "int_eq", {"low": 7}, "reject"),
    (b"true", "int_eq", {"low": 1}, "reject"),
    (b'"shipped"', "str_eq", {"const": "shipped"}, "accept"),
    (b'"shipped "', "str_eq", {"const": "shipped"}, "reject"),
    (b'"ship"', "str_prefix", {"const": "shipped"}, "reject"),
    (b'"shipped"', "str_prefix", {"const": "ship"}, "accept"),
    (b'"anything"', "str_prefix", {"const": ""}, "accept"),
    (b'""', "str_eq", {"const": ""}, "accept"),
    (b"7", "str_eq", {"const": "7"}, "reject"),
    (b"true", "is_true", {}, "accept"),
    (b"false", "is_true", {}, "reject"),
    (b"false", "is_false", {}, "accept"),
    (b"null", "is_null", {}, "accept"),
    (b'"null"', "is_null", {}, "reject"),
    (b"[]", "exists", {}, "accept"),
    (b"null", "exists", {}, "accept"),
    (b"1", "off", {}, "reject"),
])
def test_comparator(text, op, constants, expected):
    assert single(b'{"v":' + text + b"}", ["v"], op, **constants) == expected


def test_off_slot_is_false_on_unknown():
    assert single(b'{"\\u0076":1}', ["v"], "off") == "reject"


def test_str_eq_unknown_on_u_anywhere():
    assert single(b'{"v":"shipped\\u0021"}', ["v"], "str_eq", const="shipped") == "host"
    assert single(b'{"v":"xx\\u0021"}', ["v"], "str_eq", const="shipped") == "host"
    long_value = b'{"v":"' + b"x" * 40 + b'\\u0021"}'
    assert single(long_value, ["v"], "str_eq", const="x") == "host"


def test_str_prefix_unknown_only_before_constant_length():
    record = b'{"v":"ab\\u0063d"}'
    assert single(record, ["v"], "str_prefix", const="ab") == "accept"
    assert single(record, ["v"], "str_prefix", const="ax") == "reject"
    assert single(record, ["v"], "str_prefix", const="abc") == "host"
    # The escape starts at decoded position 3, after an escaped quote
    record = b'{"v":"a\\"b\\u0063"}'
    assert single(record, ["v"], "str_prefix", const='a"b') == "accept"
    assert single(record, ["v"], "str_prefix", const='a"bc') == "host"


# Numbers

INT64_MAX = (1 << 63) - 1
INT64_MIN = -(1 << 63)


@pytest.mark.parametrize("text,low,expected", [
    (b"9223372036854775807", INT64_MAX, "accept"),
    (b"-9223372036854775808", INT64_MIN, "accept"),
    (b"9223372036854775808", INT64_MAX, "host"),
    (b"-9223372036854775809", INT64_MIN, "host"),
    (b"99999999999999999999999", 0, "host"),
    (b"+9223372036854775807", INT64_MAX, "accept"),
    (b"009223372036854775807", INT64_MAX, "accept"),
    (b"-0", 0, "accept"),
    (b"+0", 0, "accept"),
    (b"1.0", 1, "host"),
    (b"1e0", 1, "host"),
    (b"1E+2", 100, "host"),
    (b"9223372036854775807.5", INT64_MAX, "host"),
])
def test_int64_conversion(text, low, expected):
    assert single(b'{"n":' + text + b"}", ["n"], "int_eq", low=low) == expected


def test_range_at_limits():
    record = b'{"n":-9223372036854775808}'
    assert single(record, ["n"], "int_range", low=INT64_MIN, high=INT64_MAX) == "accept"
    assert single(record, ["n"], "int_range", low=INT64_MIN + 1, high=INT64_MAX) == "reject"


def test_fraction_is_false_for_string_tests():
    assert single(b'{"n":1.5}', ["n"], "str_eq", const="1.5") == "reject"
    assert single(b'{"n":1.5}', ["n"], "exists") == "accept"


# Products and predicate

def three_slots():
    """Slots giving true, false and unknown on a record with t, f and u."""
    record = b'{"t":1,"f":1,"\\u0075":1}'
    paths = [["t"], ["f"], ["u"]]
    slots = [{"op": "int_eq", "path": 0, "low": 1}, {"op": "int_eq", "path": 1, "low": 2},
             {"op": "int_eq", "path": 2, "low": 1}]
    return record, paths, slots


@pytest.mark.parametrize("products,expected", [
    ([{"care": [0]}], "accept"),
    ([{"care": [1]}], "reject"),
    ([{"care": [2]}], "host"),
    ([{"care": [2], "invert": [2]}], "host"),
    ([{"care": [1], "invert": [1]}], "accept"),
    ([{"care": [0, 2]}], "host"),
    ([{"care": [1, 2]}], "reject"),
    ([{"care": [0, 1]}], "reject"),
    ([{"care": [2]}, {"care": [0]}], "accept"),
    ([{"care": [2]}, {"care": [1]}], "host"),
    ([{"care": 0, "invert": [1]}], "reject"),
    ([], "reject"),
    ([{"care": 0}, {"care": [1], "invert": [1]}], "accept"),
])
def test_three_valued_predicate(products, expected):
    record, paths, slots = three_slots()
    assert verdict(record, paths, slots, products) == expected


# Skipped objects landing inside a string

LANDING = b'{"user":{"name":"Alexandra Smith","city":"Berlin"},"status":"pending"}'


def skip_variants():
    bodies = [
        LANDING,
        LANDING.replace(b"pending", b"shipped"),
        b'{"user":{"name":"\\"","city":"Berlin\\""},"status":"shipped"}',
        b'{"user":{"name":"a\\\\","city":"\\\\\\"}"},"status":"pending"}',
        b'{"user":{"name":"x\\"}\\"","city":"Berlin"},"status":"shipped"}',
        b'{"user":{"name":"}}","city":"{{["},"status":"shipped"}',
    ]
    for body in bodies:
        for pad in range(16):
            yield b'{"pad":"' + b"p" * pad + b'",' + body[1:]


def test_skip_landing_on_closing_quote():
    assert verdict(LANDING, *SHIPPED) == "reject"
    assert verdict(LANDING.replace(b"pending", b"shipped"), *SHIPPED) == "accept"


@pytest.mark.parametrize("record", list(skip_variants()))
def test_skip_variants_match_json_reading(record):
    q = query(*SHIPPED)
    assert evaluate(record, q).outcome == reference(record, q)


def test_landing_blocks_cover_quote_and_backslash():
    # Some variant has a 16-byte block boundary on a quote inside the skipped
    # object, and some on the byte after a backslash
    on_quote = after_backslash = False
    for record in skip_variants():
        start = record.index(b'"user"') + 7
        end = record.index(b'"status"')
        for boundary in range(16, len(record), 16):
            if start < boundary < end:
                on_quote |= record[boundary] == ord('"')
                after_backslash |= record[boundary - 1] == ord("\\")
    assert on_quote and after_backslash


# Random orders against the JSON reading

def test_random_records_match_json_reading():
    from scanmodel.cases import ORDERS, PENDING
    rng = random.Random(3)
    checked = 0
    for q in (from_dict(ORDERS), from_dict(PENDING)):
        for _ in range(600):
            record = records.order(rng)
            if b"\\u" in record or b"+" in record or re.search(rb"[:,] ?0[0-9]", record):
                continue
            assert evaluate(record, q).outcome == reference(record, q), record
            checked += 1
    assert checked > 500


def test_deep_nesting_within_a_record():
    record = b'{"a":' + b"[" * 4080 + b"]" * 4080 + b',"status":"shipped"}'
    assert len(record) <= 8192
    assert verdict(record, *SHIPPED) == "accept"
    record = b'{"a":' + b'{"b":' * 1300 + b"1" + b"}" * 1300 + b',"status":"pending"}'
    assert verdict(record, *SHIPPED) == "reject"
