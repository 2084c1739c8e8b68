"""Tests of the reference model against the specification, and of the committed cases."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import relayout as model  # noqa: E402
from relayout import Descriptor, Format, Metadata, Tile  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"
PAIRS = [(s, d) for s in model.SAMPLE_COUNTS for d in model.SAMPLE_COUNTS]


def uniform_tile(samples, fragments, pointer=0):
    pointers = [[pointer] * samples for _ in range(model.PIXELS)]
    planes = [[(k << 16) | p for p in range(model.PIXELS)] for k in range(fragments)]
    return Tile(pointers, planes)


def descriptor(**fields):
    values = dict(src_base=0, dst_base=1, first_tile=0,
                  src_format=Format.make(4, model.PACKED, model.ROWS).encode(),
                  dst_format=Format.make(4, model.PACKED, model.ROWS).encode(),
                  continued=0, wait=0, tile_count=1, dst_start=1)
    values.update(fields)
    return Descriptor(**values)


def place(memory, surface_slot, fmt, first_tile, tiles, data_offset):
    case = gen_cases.Case("test")
    case.memory = memory
    return case.place(surface_slot, fmt, first_tile, tiles, data_offset)


# Tiling modes

@pytest.mark.parametrize("tiling", model.TILINGS)
def test_tiling_is_a_bijection(tiling):
    pixels = {model.pixel_xy(tiling, index) for index in range(model.PIXELS)}
    assert pixels == {(x, y) for x in range(8) for y in range(4)}
    for index in range(model.PIXELS):
        assert model.pixel_index(tiling, *model.pixel_xy(tiling, index)) == index


def test_tiling_examples():
    assert model.pixel_xy(model.ROWS, 4 * 1 + 0) == (4, 0)
    assert model.pixel_xy(model.ROWS, 4 * 6 + 3) == (3, 3)
    assert model.pixel_xy(model.QUADS, 4 * 5 + 3) == (3, 3)
    assert model.pixel_xy(model.QUADS, 4 * 2 + 1) == (5, 0)
    assert model.pixel_xy(model.BLOCKS, 4 * 3 + 2) == (6, 1)
    assert model.pixel_xy(model.BLOCKS, 4 * 4 + 0) == (0, 2)


@pytest.mark.parametrize("tiling", model.TILINGS)
def test_block_fills_two_words(tiling):
    for block_x in range(2):
        for block_y in range(2):
            block = {(4 * block_x + dx, 2 * block_y + dy) for dx in range(4) for dy in range(2)}
            words = model.block_words(tiling, block_x, block_y)
            pixels = {model.pixel_xy(tiling, 4 * word + slot) for word in words for slot in range(4)}
            assert pixels == block


def test_reserved_tiling_is_rejected():
    with pytest.raises(model.UnspecifiedInput):
        model.pixel_xy(3, 0)


# Sizes

SIZE_TABLE = {
    # samples: (F = 1, F = 2, F = 3 and 4, F = 5 to 8, fixed, largest tile)
    2: (0, 1, 1, 2, 1, 17),
    4: (0, 1, 2, 3, 2, 34),
    8: (0, 2, 4, 6, 6, 70),
}


@pytest.mark.parametrize("samples", model.SAMPLE_COUNTS)
def test_size_table(samples):
    f1, f2, f34, f58, fixed, largest = SIZE_TABLE[samples]
    assert model.mask_words(model.PACKED, samples, 1) == f1
    assert model.mask_words(model.PACKED, samples, 2) == f2
    for fragments in (3, 4):
        assert model.mask_words(model.PACKED, samples, fragments) == f34
    for fragments in range(5, 9):
        assert model.mask_words(model.PACKED, samples, fragments) == f58
    for fragments in range(1, 9):
        assert model.mask_words(model.FIXED, samples, fragments) == fixed
    largest_tile = max(model.tile_words(encoding, samples, fragments)
                       for encoding in model.ENCODINGS for fragments in range(1, samples + 1))
    assert largest_tile == largest


def test_tile_sizes_named_in_the_text():
    assert model.tile_words(model.PACKED, 8, 8) == 70
    assert model.tile_words(model.PACKED, 8, 4) == 36
    assert model.tile_words(model.FIXED, 4, 1) == 10


def test_pointer_widths():
    assert [model.pointer_width(model.PACKED, 8, f) for f in range(1, 9)] == [0, 1, 2, 2, 3, 3, 3, 3]
    assert [model.pointer_width(model.FIXED, s, 1) for s in model.SAMPLE_COUNTS] == [1, 2, 3]


# Fragment masks

@pytest.mark.parametrize("samples", model.SAMPLE_COUNTS)
@pytest.mark.parametrize("encoding", model.ENCODINGS)
@pytest.mark.parametrize("fragments", range(1, 9))
def test_mask_round_trip(samples, encoding, fragments):
    rng = random.Random(samples * 100 + encoding * 10 + fragments)
    width = model.pointer_width(encoding, samples, fragments)
    pointers = [[rng.randrange(1 << width) for _ in range(samples)] for _ in range(model.PIXELS)]
    words = model.pack_mask(pointers, samples, width)
    assert len(words) == model.mask_words(encoding, samples, fragments)
    assert model.unpack_mask(words, samples, width) == pointers

    used = model.PIXELS * samples * width
    value = sum(word << (128 * k) for k, word in enumerate(words))
    assert value >> used == 0


def test_mask_bit_position():
    # sample 1 of pixel 5 in 4x with W = 2 sits at bit (5 * 4 + 1) * 2 = 42
    pointers = [[0] * 4 for _ in range(model.PIXELS)]
    pointers[5][1] = 3
    assert model.pack_mask(pointers, 4, 2) == [3 << 42, 0]

    # bit 130 is bit 2 of the second word
    pointers = [[0] * 8 for _ in range(model.PIXELS)]
    pointers[8][2] = 1
    assert model.pack_mask(pointers, 8, 2) == [0, 1 << 4, 0, 0]


def test_mask_padding_is_ignored():
    pointers = [[p % 2, 1 - p % 2] for p in range(model.PIXELS)]
    words = model.pack_mask(pointers, 2, 1)
    assert words[0] >> 64 == 0
    dirty = [words[0] | (0xDEADBEEF << 64)]
    assert model.unpack_mask(dirty, 2, 1) == pointers


def test_pointer_too_wide_is_refused():
    pointers = [[0, 0] for _ in range(model.PIXELS)]
    pointers[0][0] = 2
    with pytest.raises(ValueError):
        model.pack_mask(pointers, 2, 1)


# Tile conversion

def test_sample_mapping():
    for source, destination in PAIRS:
        tile = uniform_tile(source, 1)
        tile.pointers = [list(range(source)) for _ in range(model.PIXELS)]
        tile.planes = [[k] * model.PIXELS for k in range(source)]
        fmt_in = Format.make(source, model.FIXED, model.ROWS)
        fmt_out = Format.make(destination, model.FIXED, model.ROWS)
        converted = model.convert_tile(tile, fmt_in, fmt_out)
        colors = [converted.planes[pointer][0] for pointer in converted.pointers[0]]
        assert colors == [j * source // destination for j in range(destination)]


def test_worked_example():
    source = uniform_tile(8, 6, pointer=1)
    source.pointers[9] = [2, 2, 5, 5, 5, 2, 2, 2]
    src_format = Format.make(8, model.PACKED, model.ROWS)
    dst_format = Format.make(4, model.PACKED, model.ROWS)

    converted = model.convert_tile(source, src_format, dst_format)
    assert converted.pointers[9] == [0, 1, 1, 0]
    assert converted.planes[0][9] == source.planes[2][9]
    assert converted.planes[1][9] == source.planes[5][9]
    assert converted.fragments == 2
    assert converted.pointers[0] == [0, 0, 0, 0]
    assert converted.planes[1][0] == 0
    assert len(model.tile_to_words(converted, dst_format)) == 1 + 16


def test_out_of_range_pointer_reads_fragment_zero():
    tile = uniform_tile(4, 3)
    tile.pointers[0] = [3, 3, 1, 3]
    fmt = Format.make(4, model.PACKED, model.ROWS)
    converted = model.convert_tile(tile, fmt, fmt)
    assert converted.pointers[0] == [0, 0, 1, 0]
    assert [converted.planes[k][0] for k in range(2)] == [tile.planes[0][0], tile.planes[1][0]]

    tile = uniform_tile(8, 3, pointer=2)
    tile.pointers[6] = [5, 2, 7, 4, 3, 2, 6, 2]
    fmt = Format.make(8, model.FIXED, model.QUADS)
    converted = model.convert_tile(tile, fmt, fmt)
    assert converted.pointers[6] == [0, 1, 0, 0, 0, 1, 0, 1]
    assert [converted.planes[k][6] for k in range(2)] == [tile.planes[0][6], tile.planes[2][6]]


def test_new_indices_follow_source_order():
    tile = uniform_tile(4, 8, pointer=3)
    tile.pointers[0] = [7, 7, 1, 4]
    fmt = Format.make(4, model.PACKED, model.BLOCKS)
    converted = model.convert_tile(tile, fmt, fmt)
    assert converted.pointers[0] == [2, 2, 0, 1]
    assert [converted.planes[k][0] for k in range(3)] == [tile.planes[f][0] for f in (1, 4, 7)]


def test_fragment_count_from_referenced_sets():
    tile = uniform_tile(8, 8, pointer=7)
    tile.pointers[3] = [0, 1, 2, 3, 4, 5, 6, 7]
    fmt = Format.make(8, model.FIXED, model.BLOCKS)
    assert model.convert_tile(tile, fmt, fmt).fragments == 8
    assert model.convert_tile(tile, fmt, Format.make(2, model.PACKED, model.ROWS)).fragments == 2
    tile.pointers[3] = [7] * 8
    converted = model.convert_tile(tile, fmt, fmt)
    assert converted.fragments == 1
    assert converted.planes[0] == tile.planes[7]


@pytest.mark.parametrize("source", gen_cases.model.all_formats())
def test_conversion_keeps_every_sample_color(source):
    rng = random.Random(source.encode())
    for destination in model.all_formats():
        fragments = rng.randint(1, source.samples)
        tile = gen_cases.random_tile(rng, source.samples, fragments)
        words = model.tile_to_words(tile, source)
        back = model.tile_from_words(words, source, fragments)
        converted = model.convert_tile(back, source, destination)
        stored = model.tile_from_words(model.tile_to_words(converted, destination),
                                       destination, converted.fragments)

        widest = 0
        for index in range(model.PIXELS):
            x, y = model.pixel_xy(destination.tiling, index)
            src_index = model.pixel_index(source.tiling, x, y)
            pointers = stored.pointers[index]
            used = sorted(set(pointers))
            assert used == list(range(len(used)))
            widest = max(widest, len(used))
            for j, pointer in enumerate(pointers):
                src_pointer = tile.pointers[src_index][j * source.samples // destination.samples]
                assert stored.planes[pointer][index] == tile.planes[src_pointer][src_index]
            for plane in range(len(used), stored.fragments):
                assert stored.planes[plane][index] == 0
        assert stored.fragments == widest


# Metadata word and descriptor

def test_metadata_fields():
    assert Metadata(0x123456, 5, 1).encode() == 0x0D123456
    assert Metadata.decode(0xFFFFFFFF) == Metadata(0xFFFFFF, 7, 3, 7)
    rng = random.Random(7)
    for _ in range(200):
        value = rng.getrandbits(32)
        assert Metadata.decode(value).encode() == value


def test_metadata_errors():
    assert not Metadata(0, 1, 0).error(2)
    assert Metadata(0, 2, 0).error(2)
    assert not Metadata(0, 7, 1).error(8)
    assert Metadata(0, 0, 2).error(8)
    assert Metadata(0, 0, 3).error(8)


def test_descriptor_fields():
    fields = dict(src_base=0x89ABCDEF, dst_base=0x12345678, first_tile=0xABCDE,
                  src_format=0x15, dst_format=0x0A, continued=1, wait=0,
                  tile_count=0xBEEF, dst_start=0xCAFE)
    value = Descriptor(**fields).encode()
    assert value & 0xFFFFFFFF == 0x89ABCDEF
    assert value >> 32 & 0xFFFFFFFF == 0x12345678
    assert value >> 64 & 0xFFFFF == 0xABCDE
    assert value >> 84 & 0x1F == 0x15
    assert value >> 89 & 0x1F == 0x0A
    assert value >> 94 & 3 == 1
    assert value >> 96 & 0xFFFF == 0xBEEF
    assert value >> 112 == 0xCAFE
    assert Descriptor.decode(value) == Descriptor(**fields)
    rng = random.Random(8)
    for _ in range(200):
        value = rng.getrandbits(128)
        assert Descriptor.decode(value).encode() == value


def test_format_fields():
    fmt = Format.decode(0b10110)
    assert (fmt.samples, fmt.encoding, fmt.tiling) == (8, model.FIXED, model.BLOCKS)
    assert len({f.encode() for f in model.all_formats()}) == 18


@pytest.mark.parametrize("fields, reason", [
    (dict(src_format=Format(3, 0, 0).encode()), "src_format"),
    (dict(dst_format=Format(3, 1, 2).encode()), "dst_format"),
    (dict(src_format=Format(0, 1, 3).encode()), "src_format"),
    (dict(dst_format=Format(2, 0, 3).encode()), "dst_format"),
    (dict(tile_count=0), "tile_count"),
    (dict(first_tile=(1 << 20) - 1, tile_count=2), "2^20"),
    (dict(first_tile=1, tile_count=0xFFFF, src_format=0x1F), "src_format"),
])
def test_drop_rules(fields, reason):
    assert reason in descriptor(**fields).drop_reason()


def test_legal_edges_are_not_dropped():
    assert descriptor(first_tile=(1 << 20) - 1, tile_count=1).drop_reason() is None
    assert descriptor(first_tile=(1 << 20) - 0xFFFF, tile_count=0xFFFF).drop_reason() is None
    for fmt in model.all_formats():
        assert descriptor(src_format=fmt.encode(), dst_format=fmt.encode()).drop_reason() is None


def test_dropped_descriptor_touches_nothing():
    fmt = Format.make(4, model.PACKED, model.ROWS)
    memory = {}
    place(memory, 0, fmt, 0, [uniform_tile(4, 1)], 0x10)
    engine = model.Engine(memory)
    engine.submit(descriptor(dst_start=2))
    assert engine.offset == 0x200 + 8
    result = engine.submit(descriptor(tile_count=0, continued=1))
    assert result.dropped and not result.reads and not result.writes
    assert engine.status == model.STATUS_DONE | model.STATUS_DESC_ERR
    assert engine.done_count == 1
    assert engine.offset == 0x200 + 8
    engine.submit(descriptor(continued=1))
    assert engine.offset == 0x200 + 16
    assert engine.memory[(1 << 12) + 0] >> 0 & 0xFFFFFF == 0x208


# Runs and offsets

def test_split_runs():
    runs = model.split_runs(5, 10)
    assert [(r.group, r.first, r.last) for r in runs] == [(1, 1, 3), (2, 0, 3), (3, 0, 2)]
    assert [list(r.tiles()) for r in runs] == [[5, 6, 7], [8, 9, 10, 11], [12, 13, 14]]
    assert [(r.group, r.first, r.last) for r in model.split_runs(7, 1)] == [(1, 3, 3)]
    assert len(model.split_runs(0, 4096)) == 1024


def offsets_engine(count=4):
    fmt = Format.make(4, model.PACKED, model.ROWS)
    memory = {}
    place(memory, 0, fmt, 0, [uniform_tile(4, 1) for _ in range(count)], 0x10)
    return model.Engine(memory)


def test_continue_and_restart():
    engine = offsets_engine()
    engine.submit(descriptor(continued=1, tile_count=2))
    assert engine.offset == 16
    engine.submit(descriptor(first_tile=2, tile_count=2, continued=1))
    assert engine.offset == 32
    engine.submit(descriptor(dst_base=2, dst_start=3, tile_count=3))
    assert engine.offset == 0x300 + 24
    engine.submit(descriptor(dst_base=3, first_tile=3, continued=1))
    assert engine.offset == 0x300 + 32
    assert Metadata.decode(engine.memory[3 << 12] >> 96).offset == 0x318
    assert engine.done_count == 4


def test_offset_wraps():
    fmt = Format.make(8, model.FIXED, model.ROWS)
    tiles = [uniform_tile(8, 8) for _ in range(4)]
    for tile in tiles:
        tile.pointers[0] = list(range(8))
    memory = {}
    place(memory, 0, fmt, 0, tiles, 0x10)
    engine = model.Engine(memory)
    engine.submit(descriptor(dst_start=0xFFFF, tile_count=4, src_format=fmt.encode(), dst_format=fmt.encode()))
    assert engine.registers()["DST_OFFSET"] == 0xFFFF00 + 4 * 70 - (1 << 24)
    metadata = [Metadata.decode(engine.memory[1 << 12] >> (32 * slot)) for slot in range(4)]
    assert [m.offset for m in metadata] == [0xFFFF00, 0xFFFF46, 0xFFFF8C, 0xFFFFD2]


def test_destination_offsets_and_metadata():
    fmt = Format.make(8, model.PACKED, model.ROWS)
    rng = random.Random(3)
    tiles = [gen_cases.random_tile(rng, 8, fragments, full_pixel=True) for fragments in (3, 8, 1, 5, 2)]

    # a converted tile is already in canonical order, so converting it again changes nothing
    tiles = [model.convert_tile(tile, fmt, fmt) for tile in tiles]
    memory = {}
    place(memory, 0, fmt, 2, tiles, 0x10)
    engine = model.Engine(memory)
    engine.submit(descriptor(first_tile=2, tile_count=5, src_format=fmt.encode(), dst_format=fmt.encode()))

    base = 0x100
    for n, tile in enumerate(tiles):
        index = 2 + n
        word = engine.memory[(1 << 12) + index // 4] >> (32 * (index % 4)) & 0xFFFFFFFF
        assert Metadata.decode(word) == Metadata(base, tile.fragments - 1, 0)
        size = model.tile_words(fmt.encoding, 8, tile.fragments)
        words = [engine.memory[(1 << 12) + base + k] for k in range(size)]
        assert words == model.tile_to_words(tile, fmt)
        base += size
    assert engine.offset == base


def test_metadata_beat_keeps_other_tiles():
    fmt = Format.make(2, model.FIXED, model.QUADS)
    memory = {}
    place(memory, 0, fmt, 0, [uniform_tile(2, 1) for _ in range(4)], 0x10)
    memory[1 << 12] = 0x44444444_33333333_22222222_11111111
    engine = model.Engine(memory)
    result = engine.submit(descriptor(first_tile=1, tile_count=2,
                                      src_format=fmt.encode(), dst_format=fmt.encode(), dst_start=2))
    word = engine.memory[1 << 12]
    assert word & 0xFFFFFFFF == 0x11111111
    assert word >> 96 == 0x44444444
    assert word >> 32 & 0xFFFFFFFF == Metadata(0x200, 0).encode()
    assert word >> 64 & 0xFFFFFFFF == Metadata(0x200 + 9, 0).encode()
    assert result.write_beats == 2 * 9 + 1


def test_meta_err_is_converted_as_written():
    fmt = Format.make(2, model.PACKED, model.ROWS)
    tiles = [uniform_tile(2, 5, pointer=4), uniform_tile(2, 1), uniform_tile(2, 1)]
    memory = {}
    place(memory, 0, fmt, 0, tiles, 0x10)
    memory[0] |= (2 << (32 + 27)) | (1 << (64 + 27))
    engine = model.Engine(memory)
    result = engine.submit(descriptor(tile_count=3, src_format=fmt.encode(), dst_format=fmt.encode()))
    assert result.meta_errors == 2
    assert engine.status == model.STATUS_DONE | model.STATUS_META_ERR
    assert engine.memory[(1 << 12) + 0x100] & 0xFFFFFFFF == tiles[0].planes[4][0]
    assert engine.offset == 0x100 + 3 * 8


def test_unpacked_source_group_is_refused():
    fmt = Format.make(4, model.PACKED, model.ROWS)
    memory = {}
    place(memory, 0, fmt, 0, [uniform_tile(4, 1) for _ in range(2)], 0x10)
    memory[0] += 1 << 32
    with pytest.raises(model.UnspecifiedInput):
        model.Engine(memory).submit(descriptor(tile_count=2))


# Fabric beats

def beats(fmt, counts, first_tile=0, dst_format=None):
    rng = random.Random(len(counts))
    tiles = [gen_cases.random_tile(rng, fmt.samples, count, full_pixel=True) for count in counts]
    memory = {}
    place(memory, 0, fmt, first_tile, tiles, 0x10)
    engine = model.Engine(memory)
    dst_format = dst_format or fmt
    return engine.submit(descriptor(first_tile=first_tile, tile_count=len(tiles),
                                    src_format=fmt.encode(), dst_format=dst_format.encode()))


def test_beats_of_ordinary_run():
    result = beats(Format.make(8, model.PACKED, model.ROWS), [4, 4, 4, 4],
                   dst_format=Format.make(8, model.PACKED, model.QUADS))
    assert (result.read_beats, result.write_beats, result.prepass_runs) == (145, 145, 0)


def test_beats_of_small_tiles():
    result = beats(Format.make(4, model.PACKED, model.ROWS), [1] * 8,
                   dst_format=Format.make(4, model.FIXED, model.ROWS))
    assert (result.read_beats, result.write_beats) == (2 * 33, 2 * 41)


def test_prepass_threshold():
    fmt = Format.make(8, model.PACKED, model.ROWS)
    assert beats(fmt, [5, 5, 5, 6]).read_beats == 1 + 192
    assert beats(fmt, [8, 8, 5, 1]).read_beats == 1 + 194 + 6 + 6 + 6
    assert beats(fmt, [8, 8, 8, 8]).read_beats == 1 + 280 + 24
    assert beats(fmt, [8, 8, 8], first_tile=1).read_beats == 1 + 210 + 18
    assert beats(fmt, [8, 8], first_tile=2).read_beats == 1 + 140


# Committed cases

def read_image(path):
    memory = {}
    address = 0
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        assert len(line) == 32, f"{path.name}: bad word {line!r}"
        memory[address] = int(line, 16)
        address += 1
    return memory


def read_words(path, digits):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    assert all(len(line) == digits for line in lines)
    return [int(line, 16) for line in lines]


CASE_NAMES = [build.__name__.removeprefix("case_") for build in gen_cases.CASES]


def test_cases_are_current(tmp_path):
    gen_cases.write_all(tmp_path)
    made = sorted(path.name for path in tmp_path.iterdir())
    # Other tests keep their own inputs beside the cases.
    committed = sorted(path.name for path in CASE_DIR.iterdir() if path.suffix in (".mem", ".desc", ".exp", ".chk"))
    assert made == committed
    for name in made:
        assert (tmp_path / name).read_bytes() == (CASE_DIR / name).read_bytes(), f"{name} is stale"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_replay(name):
    for suffix in ("mem", "desc", "exp", "chk"):
        first = (CASE_DIR / f"{name}.{suffix}").read_text().splitlines()[0]
        assert first.startswith("// generated by model/gen_cases.py")

    memory = read_image(CASE_DIR / f"{name}.mem")
    descriptors = read_words(CASE_DIR / f"{name}.desc", 32)
    check = read_words(CASE_DIR / f"{name}.chk", 8)
    assert len(check) == 8 and check[0] == len(descriptors) and check[7] == 0
    assert max(memory) < gen_cases.WINDOW_WORDS

    engine = model.Engine(memory)
    for value in descriptors:
        engine.submit(Descriptor.decode(value))
    expected = read_image(CASE_DIR / f"{name}.exp")
    assert {a: v for a, v in engine.memory.items() if v} == expected
    assert check[1:7] == [engine.done_count, engine.offset, engine.status & 0xF,
                          engine.tiles, engine.read_beats, engine.write_beats]


def test_classes_cover_every_pair():
    pairs = set()
    for value in read_words(CASE_DIR / "classes.desc", 32):
        entry = Descriptor.decode(value)
        assert entry.drop_reason() is None
        pairs.add((entry.src_format, entry.dst_format))
    assert len(pairs) == 324


def test_case_contents():
    results = {}
    for build in gen_cases.CASES:
        case = build()
        results[case.name] = case.run().results
    errors = results["errors"]
    assert {r.dropped.split()[0] for r in errors if r.dropped} >= {"reserved", "tile_count", "first_tile"}
    assert sum(r.meta_errors for r in errors) > 0
    mixed = results["mixed"]
    assert mixed[1].descriptor.wait and mixed[1].descriptor.src_base == mixed[0].descriptor.dst_base
    assert mixed[3].descriptor.continued
    assert sum(r.prepass_runs for r in results["large"]) == 64
    assert sum(r.prepass_runs for r in results["workload"]) == 0
    total = sum(r.tiles for case in results.values() for r in case)
    assert total < 3000


def race_case(wait):
    fmt = Format.make(4, model.PACKED, model.ROWS)
    case = gen_cases.Case("race")
    case.place(0, fmt, 0, [uniform_tile(4, 1) for _ in range(4)], 0x10)
    case.add(src_base=0, dst_base=2, first_tile=0, tile_count=4, src_format=fmt, dst_format=fmt, dst_start=1)
    case.add(src_base=2, dst_base=4, first_tile=0, tile_count=4, src_format=fmt, dst_format=fmt,
             dst_start=1, wait=wait)
    return case


def test_race_check():
    race_case(wait=1).run()
    with pytest.raises(AssertionError, match="race"):
        race_case(wait=0).run()

    case = race_case(wait=1)
    case.add(src_base=0, dst_base=4, first_tile=1, tile_count=1, src_format=0, dst_format=0,
             dst_start=1, wait=1)
    with pytest.raises(AssertionError, match="write word"):
        case.run()


def test_window_check():
    case = race_case(wait=1)
    case.add(src_base=0, dst_base=64, first_tile=0, tile_count=1, src_format=0, dst_format=0, dst_start=1)
    with pytest.raises(AssertionError, match="window"):
        case.run()


# Respin: uniform-tile code and PTR_ERR

RESPIN_DIR = CASE_DIR / "respin"


def one_run(tiles, src_format, dst_format, revision):
    memory = {}
    place(memory, 0, src_format, 0, tiles, 0x10)
    engine = model.Engine(memory, revision)
    result = engine.submit(descriptor(tile_count=len(tiles), src_format=src_format.encode(),
                                      dst_format=dst_format.encode()))
    words = engine.memory[1 << 12]
    codes = [Metadata.decode(words >> (32 * slot) & 0xFFFFFFFF) for slot in range(len(tiles))]
    return engine, result, codes


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        model.Engine({}, "stepping")


@pytest.mark.parametrize("source, destination", PAIRS)
@pytest.mark.parametrize("encoding", model.ENCODINGS)
def test_uniform_code_in_every_sample_count(source, destination, encoding):
    rng = random.Random(source * 10 + destination + encoding)
    src_format = Format.make(source, encoding, model.QUADS)
    dst_format = Format.make(destination, 1 - encoding, model.ROWS)
    one_each = gen_cases.one_fragment_tile(rng, source, source)
    two = gen_cases.one_fragment_tile(rng, source, 2)
    two.pointers[5] = [0] * (source // 2) + [1] * (source // 2)
    tiles = [uniform_tile(source, 1), one_each, two]

    engine, _, words = one_run(tiles, src_format, dst_format, model.RESPIN)
    assert [(w.count, w.code) for w in words] == [(0, 1), (0, 1), (1, 0)]
    _, _, base_words = one_run(tiles, src_format, dst_format, model.BASE)
    assert [w.code for w in base_words] == [0, 0, 0]
    assert [w.count for w in base_words] == [w.count for w in words]
    assert engine.status & model.STATUS_PTR_ERR == 0


def test_uniform_code_follows_the_destination():
    # 8x pixels that differ only in samples that a 2x destination drops
    rng = random.Random(11)
    tile = gen_cases.one_fragment_tile(rng, 8, 2, kept={0, 4})
    tile.pointers[0] = [0, 1, 1, 1, 0, 1, 1, 1]
    src_format = Format.make(8, model.PACKED, model.ROWS)
    _, _, words = one_run([tile], src_format, Format.make(2, model.PACKED, model.ROWS), model.RESPIN)
    assert (words[0].count, words[0].code) == (0, 1)
    _, _, words = one_run([tile], src_format, Format.make(8, model.PACKED, model.ROWS), model.RESPIN)
    assert (words[0].count, words[0].code) == (1, 0)


def test_source_code_one_is_read_as_code_zero():
    fmt = Format.make(4, model.PACKED, model.ROWS)
    tile = uniform_tile(4, 2)
    tile.pointers[3] = [0, 1, 1, 0]
    memory = {}
    place(memory, 0, fmt, 0, [tile], 0x10)
    memory[0] |= 1 << 27
    engine = model.Engine(memory, model.RESPIN)
    engine.submit(descriptor(src_format=fmt.encode(), dst_format=fmt.encode()))
    assert engine.status == model.STATUS_DONE
    assert Metadata.decode(engine.memory[1 << 12] & 0xFFFFFFFF) == Metadata(0x100, 1, 0)


def test_pointer_error_by_revision():
    fmt = Format.make(4, model.PACKED, model.ROWS)
    tile = uniform_tile(4, 3, pointer=1)
    tile.pointers[7] = [1, 3, 1, 1]
    clean = uniform_tile(4, 3, pointer=2)
    base, base_result, _ = one_run([clean, tile, clean], fmt, fmt, model.BASE)
    respin, respin_result, _ = one_run([clean, tile, clean], fmt, fmt, model.RESPIN)
    assert base.status == model.STATUS_DONE
    assert respin.status == model.STATUS_DONE | model.STATUS_PTR_ERR
    assert base_result.pointer_errors == respin_result.pointer_errors == 1

    # the tile is converted as in the base, pointer 3 read as fragment 0
    assert respin.offset == base.offset
    data = [address for address in base.memory if address != 1 << 12]
    assert all(respin.memory[address] == base.memory[address] for address in data)


def test_pointer_error_counts_every_source_sample():
    # sample 1 of an 8x pixel, which a 2x destination never reads
    fmt = Format.make(8, model.FIXED, model.BLOCKS)
    tile = uniform_tile(8, 5, pointer=4)
    tile.pointers[30][1] = 6
    engine, _, _ = one_run([tile], fmt, Format.make(2, model.PACKED, model.ROWS), model.RESPIN)
    assert engine.status & model.STATUS_PTR_ERR


@pytest.mark.parametrize("encoding, fragments, can_err", [
    (model.PACKED, 1, False), (model.PACKED, 2, False), (model.PACKED, 3, True), (model.PACKED, 4, False),
    (model.PACKED, 5, True), (model.PACKED, 8, False), (model.FIXED, 1, True), (model.FIXED, 8, False),
])
def test_pointer_error_needs_a_code_at_or_beyond_the_count(encoding, fragments, can_err):
    fmt = Format.make(8, encoding, model.ROWS)
    width = model.pointer_width(encoding, 8, fragments)
    tile = uniform_tile(8, fragments)
    tile.pointers[0] = [(1 << width) - 1] * 8
    engine, _, _ = one_run([tile], fmt, fmt, model.RESPIN)
    assert bool(engine.status & model.STATUS_PTR_ERR) == can_err


def test_status_clears_and_resets():
    fmt = Format.make(4, model.PACKED, model.ROWS)
    tile = uniform_tile(4, 3)
    tile.pointers[0] = [3, 0, 0, 0]
    engine, _, _ = one_run([tile], fmt, fmt, model.RESPIN)
    assert engine.status == model.STATUS_DONE | model.STATUS_PTR_ERR

    engine.write_status(model.STATUS_DONE | model.STATUS_DESC_ERR)
    assert engine.status == model.STATUS_PTR_ERR
    engine.axil_reset()
    assert engine.status == model.STATUS_PTR_ERR
    engine.write_status(model.STATUS_PTR_ERR)
    assert engine.status == 0

    engine.status = model.STATUS_PTR_ERR | model.STATUS_META_ERR
    engine.write_status(model.STATUS_META_ERR)
    assert engine.status == 0
    engine.status = model.STATUS_PTR_ERR | model.STATUS_DONE
    engine.core_reset()
    assert engine.registers() == {"DONE_COUNT": 0, "DST_OFFSET": 0, "STATUS": 0}


def case_file(name, suffix):
    respin = RESPIN_DIR / f"{name}.{suffix}"
    return respin if respin.exists() else CASE_DIR / f"{name}.{suffix}"


RESPIN_CASE_NAMES = CASE_NAMES + [build.__name__.removeprefix("case_") for build in gen_cases.RESPIN_CASES]


def test_respin_cases_are_current(tmp_path):
    gen_cases.write_all(tmp_path, model.RESPIN)
    made = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in RESPIN_DIR.iterdir() if path.suffix in (".mem", ".desc", ".exp", ".chk"))
    assert made == committed
    for name in made:
        assert (tmp_path / name).read_bytes() == (RESPIN_DIR / name).read_bytes(), f"respin/{name} is stale"


@pytest.mark.parametrize("name", RESPIN_CASE_NAMES)
def test_respin_case_files_replay(name):
    for suffix in ("mem", "desc", "exp", "chk"):
        first = case_file(name, suffix).read_text().splitlines()[0]
        assert first.startswith("// generated by model/gen_cases.py")

    memory = read_image(case_file(name, "mem"))
    descriptors = read_words(case_file(name, "desc"), 32)
    check = read_words(case_file(name, "chk"), 8)
    engine = model.Engine(memory, model.RESPIN)
    for value in descriptors:
        engine.submit(Descriptor.decode(value))
    assert {a: v for a, v in engine.memory.items() if v} == read_image(case_file(name, "exp"))
    assert check[1:7] == [engine.done_count, engine.offset, engine.status & 0xF,
                          engine.tiles, engine.read_beats, engine.write_beats]


def test_respin_keeps_the_base_inputs():
    # the respin folder holds no input of a base case, only what the respin expects
    for name in CASE_NAMES:
        assert not (RESPIN_DIR / f"{name}.mem").exists()
        assert not (RESPIN_DIR / f"{name}.desc").exists()


def test_uniform_case_contents():
    engine = gen_cases.case_uniform().run(model.RESPIN)
    assert engine.status & model.STATUS_PTR_ERR
    codes = {}
    for result in engine.results:
        entry = result.descriptor
        samples = Format.decode(entry.dst_format).samples
        for tile in range(entry.first_tile, entry.first_tile + entry.tile_count):
            word = engine.memory[(entry.dst_base << 12) + tile // 4] >> (32 * (tile % 4)) & 0xFFFFFFFF
            codes.setdefault(samples, set()).add(Metadata.decode(word).code)
    assert codes == {2: {0, 1}, 4: {0, 1}, 8: {0, 1}}
