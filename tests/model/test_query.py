import random

import pytest

from scanmodel import query as q
from scanmodel.cases import ORDERS


def test_hash_follows_the_formula():
    # h = seed ^ (l << 24), then h = h + (h << 5) + c for every byte
    seed, level, key = 0x12345678, 3, b"ab"
    h = seed ^ (level << 24)
    for c in key:
        h = (h * 33 + c) % 2**32
    assert q.key_hash(seed, level, key) == h ^ (h >> 16)


def test_image_layout():
    query = q.from_dict(ORDERS)
    words = q.image(query)
    assert words[0x1080] == 1 and words[0x1081] == 2 and words[0x1083] == 3 and words[0x1087] == 0

    # Slot 2 is int_range on path 2, 100 to 5000
    assert words[0x1220] == 2 | 2 << 4
    assert [words[0x1221 + i] for i in range(4)] == [100, 0, 5000, 0]
    # Slot 0 is str_eq "shipped" on path 0
    assert words[0x1200] == 3 | 7 << 8
    assert words[0x1208] == int.from_bytes(b"ship", "little")
    assert words[0x1209] == int.from_bytes(b"ped\0", "little")
    # Slot 7 is int_eq with the largest int64
    assert [words[0x1271 + i] for i in range(2)] == [0xFFFFFFFF, 0x7FFFFFFF]
    # Product masks, care then invert
    assert words[0x1402] == 0b101010 and words[0x1403] == 0b100000
    assert words[0x1404] == 0b10010000 and words[0x1405] == 0
    assert all(words[0x1400 + 2 * t] == 0 for t in range(3, 16))
    assert all(words[0x1200 + 16 * s] == 0 for s in range(8, 18))


def test_negative_constants_are_twos_complement():
    query = q.from_dict({"query_id": 0, "paths": [["a"]],
                         "slots": [{"op": "int_range", "path": 0, "low": -(1 << 63), "high": -1}]})
    words = q.image(query)
    assert [words[0x1201 + i] for i in range(4)] == [0, 0x80000000, 0xFFFFFFFF, 0xFFFFFFFF]


def test_dictionary_entries_and_masks():
    query = q.from_dict(ORDERS)
    found = q.read_back(q.image(query))
    assert found[(1, b"user")][1] == 0b1010
    assert (2, b"city") not in found
    assert found[(3, b"city")][1] == 0b1000
    assert found[(1, b"status")][1] == 0b1
    assert len(found) == len(q.dictionary(query))
    assert len({index for index, _ in found.values()}) == len(found)


def random_keys(rng, count):
    keys = set()
    while len(keys) < count:
        keys.add((rng.randint(1, 8), bytes(rng.randrange(256) for _ in range(rng.randint(0, 32)))))
    return sorted(keys)


@pytest.mark.parametrize("seed", range(5))
def test_full_dictionary_of_random_keys(seed):
    rng = random.Random(seed)
    keys = random_keys(rng, 128)
    hash_seed, displacement = q.build_hash(keys)
    indexes = {q.lookup_index(hash_seed, displacement, level, key) for level, key in keys}
    assert indexes == set(range(128))


def test_full_dictionary_through_a_query():
    # 16 paths of 8 random keys give 128 distinct (level, key) entries
    rng = random.Random(9)
    paths = [[bytes(rng.randrange(256) for _ in range(rng.randint(1, 32))) for _ in range(8)]
             for _ in range(16)]
    query = q.Query(1, paths, [], [])
    assert len(q.dictionary(query)) == 128
    found = q.read_back(q.image(query))
    assert len(found) == 128
    assert all(mask == 1 << p for p, path in enumerate(paths)
               for level, key in enumerate(path, start=1)
               for mask in [found[(level, key)][1]])


def test_too_many_entries_is_refused():
    with pytest.raises(q.QueryError, match="at most 128"):
        q.build_hash(random_keys(random.Random(2), 129))


def test_failed_seed_search_says_so():
    keys = random_keys(random.Random(4), 128)
    bad = next(s for s in range(1000) if q.place(keys, s) is None)
    with pytest.raises(q.QueryError, match="no seed places all 128"):
        q.build_hash(keys, attempts=1, start=bad)


@pytest.mark.parametrize("description,message", [
    ({"query_id": 16}, "query ID"),
    ({"paths": [["a"]] * 17}, "paths"),
    ({"paths": [["a"] * 9]}, "keys"),
    ({"paths": [[]]}, "keys"),
    ({"paths": [["k" * 33]]}, "33 bytes"),
    ({"paths": [["a"]], "slots": [{"op": "int_eq", "path": 1}]}, "not defined"),
    ({"paths": [["a"]], "slots": [{"op": "greater", "path": 0}]}, "unknown op"),
    ({"paths": [["a"]], "slots": [{"op": "int_eq", "low": 1 << 63}]}, "64-bit"),
    ({"paths": [["a"]], "slots": [{"op": "str_eq", "const": "c" * 33}]}, "constant"),
    ({"paths": [["a"]], "slots": [{"op": "exists"}] * 19}, "slots"),
    ({"products": [{"care": 1 << 18}]}, "mask"),
    ({"products": [{"care": 1}] * 17}, "products"),
])
def test_bad_queries_are_refused(description, message):
    with pytest.raises(q.QueryError, match=message):
        q.from_dict(description)


def test_changes_and_bursts():
    old = {0x1000: 1, 0x1001: 2, 0x1002: 3}
    new = {0x1000: 1, 0x1001: 5, 0x1002: 6, 0x1010: 7}
    writes = q.changes(old, new)
    assert writes == [(0x1001, 5), (0x1002, 6), (0x1010, 7)]
    assert q.bursts(writes) == [(0x1001, [5, 6]), (0x1010, [7])]


def test_bursts_join_close_runs():
    words = {a: a & 0xF for a in range(0x1000, 0x1010)}
    writes = [(0x1001, 1), (0x1003, 3), (0x1009, 9)]
    assert q.bursts(writes, words, join=2) == [(0x1001, [1, 2, 3]), (0x1009, [9])]


def test_command_prints_the_image(tmp_path, capsys):
    path = tmp_path / "query.json"
    path.write_text('{"query_id": 4, "paths": [["status"]], '
                    '"slots": [{"op": "str_eq", "path": 0, "const": "shipped"}], '
                    '"products": [{"care": [0]}]}')
    assert q.main([str(path)]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 64 + 1 + 16 + 18 * 16 + 32 + 128 * 16
    assert "1200 00000703" in lines and "1400 00000001" in lines

    path.write_text('{"paths": [["a", "b", "c", "d", "e", "f", "g", "h", "i"]]}')
    assert q.main([str(path)]) == 1
    assert "1 to 8 allowed" in capsys.readouterr().out
