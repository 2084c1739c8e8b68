"""Reference model of the relayout engine: final memory image, registers and fabric beats."""

from dataclasses import dataclass, field

# Sizes
PIXELS = 32
PLANE_WORDS = 8
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
OFFSET_MASK = (1 << 24) - 1
TILE_LIMIT = 1 << 20
PREPASS_THRESHOLD = 192
SURFACE_SHIFT = 12

# Format codes
PACKED = 0
FIXED = 1
ROWS = 0
QUADS = 1
BLOCKS = 2
TILINGS = (ROWS, QUADS, BLOCKS)
ENCODINGS = (PACKED, FIXED)
SAMPLE_COUNTS = (2, 4, 8)

# STATUS bits
STATUS_DONE = 1 << 0
STATUS_DESC_ERR = 1 << 1
STATUS_META_ERR = 1 << 2
STATUS_PTR_ERR = 1 << 3

# Metadata codes
CODE_COMPRESSED = 0
CODE_UNIFORM = 1

# Revisions. The respin writes the uniform code and sets PTR_ERR, which the
# base revision leaves at code 0 and 0.
BASE = "base"
RESPIN = "respin"
REVISIONS = (BASE, RESPIN)


class UnspecifiedInput(ValueError):
    """Input for which the specification gives no outcome."""


@dataclass(frozen=True)
class Format:
    sample_code: int
    encoding: int
    tiling: int

    @classmethod
    def decode(cls, value):
        return cls(value & 3, (value >> 2) & 1, (value >> 3) & 3)

    @classmethod
    def make(cls, samples, encoding, tiling):
        return cls(SAMPLE_COUNTS.index(samples), encoding, tiling)

    def encode(self):
        return self.sample_code | (self.encoding << 2) | (self.tiling << 3)

    def legal(self):
        return self.sample_code != 3 and self.tiling != 3

    @property
    def samples(self):
        if self.sample_code == 3:
            raise UnspecifiedInput("reserved sample code")
        return SAMPLE_COUNTS[self.sample_code]


def all_formats():
    return [Format.make(samples, encoding, tiling)
            for samples in SAMPLE_COUNTS
            for encoding in ENCODINGS
            for tiling in TILINGS]


# Tiling modes

def pixel_xy(tiling, index):
    word, slot = divmod(index, 4)
    if tiling == ROWS:
        return 4 * (word % 2) + slot, word // 2
    if tiling == QUADS:
        return 2 * (word % 4) + slot % 2, 2 * (word // 4) + slot // 2
    if tiling == BLOCKS:
        return 4 * (word // 2 % 2) + slot, 2 * (word // 4) + word % 2
    raise UnspecifiedInput(f"reserved tiling code {tiling}")


_PIXEL_INDEX = {tiling: {pixel_xy(tiling, index): index for index in range(PIXELS)} for tiling in TILINGS}


def pixel_index(tiling, x, y):
    if tiling not in _PIXEL_INDEX:
        raise UnspecifiedInput(f"reserved tiling code {tiling}")
    return _PIXEL_INDEX[tiling][(x, y)]


def block_words(tiling, block_x, block_y):
    if tiling == ROWS:
        first = 4 * block_y + block_x
        return first, first + 2
    if tiling in (QUADS, BLOCKS):
        first = 4 * block_y + 2 * block_x
        return first, first + 1
    raise UnspecifiedInput(f"reserved tiling code {tiling}")


# Fragment masks

def pointer_width(encoding, samples, fragments):
    if encoding == FIXED:
        return samples.bit_length() - 1
    return (fragments - 1).bit_length()


def mask_words(encoding, samples, fragments):
    return (samples * pointer_width(encoding, samples, fragments) + 3) // 4


def tile_words(encoding, samples, fragments):
    return mask_words(encoding, samples, fragments) + PLANE_WORDS * fragments


def pack_mask(pointers, samples, width):
    value = 0
    for pixel in range(PIXELS):
        for sample in range(samples):
            pointer = pointers[pixel][sample]
            if pointer >> width:
                raise ValueError(f"pointer {pointer} does not fit in {width} bits")
            value |= pointer << ((pixel * samples + sample) * width)
    count = (samples * width + 3) // 4
    return [(value >> (WORD_BITS * k)) & WORD_MASK for k in range(count)]


def unpack_mask(words, samples, width):
    value = 0
    for k, word in enumerate(words):
        value |= word << (WORD_BITS * k)
    field_mask = (1 << width) - 1
    pointers = []
    for pixel in range(PIXELS):
        pixel_pointers = []
        for sample in range(samples):
            pixel_pointers.append((value >> ((pixel * samples + sample) * width)) & field_mask)
        pointers.append(pixel_pointers)
    return pointers


# Tiles

@dataclass
class Tile:
    """One tile in its own tiling order: pointers[p][j] and planes[k][p] by pixel index p."""
    pointers: list
    planes: list

    @property
    def fragments(self):
        return len(self.planes)


def pack_planes(planes):
    words = []
    for plane in planes:
        for word in range(PLANE_WORDS):
            value = 0
            for slot in range(4):
                value |= (plane[4 * word + slot] & 0xFFFFFFFF) << (32 * slot)
            words.append(value)
    return words


def unpack_planes(words, fragments):
    planes = []
    for plane in range(fragments):
        colors = []
        for word in range(PLANE_WORDS):
            value = words[PLANE_WORDS * plane + word]
            for slot in range(4):
                colors.append((value >> (32 * slot)) & 0xFFFFFFFF)
        planes.append(colors)
    return planes


def tile_to_words(tile, fmt):
    width = pointer_width(fmt.encoding, fmt.samples, tile.fragments)
    return pack_mask(tile.pointers, fmt.samples, width) + pack_planes(tile.planes)


def tile_from_words(words, fmt, fragments):
    width = pointer_width(fmt.encoding, fmt.samples, fragments)
    count = mask_words(fmt.encoding, fmt.samples, fragments)
    if len(words) != count + PLANE_WORDS * fragments:
        raise ValueError("tile data has the wrong length")
    pointers = unpack_mask(words[:count], fmt.samples, width)
    return Tile(pointers, unpack_planes(words[count:], fragments))


def convert_tile(tile, src_format, dst_format):
    src_samples = src_format.samples
    dst_samples = dst_format.samples
    pointers = [None] * PIXELS
    planes_by_pixel = [None] * PIXELS

    for dst_pixel in range(PIXELS):
        x, y = pixel_xy(dst_format.tiling, dst_pixel)
        src_pixel = pixel_index(src_format.tiling, x, y)

        # out-of-range pointers read as fragment 0
        source = []
        for pointer in tile.pointers[src_pixel]:
            source.append(pointer if pointer < tile.fragments else 0)

        mapped = [source[j * src_samples // dst_samples] for j in range(dst_samples)]
        referenced = sorted(set(mapped))
        pointers[dst_pixel] = [referenced.index(pointer) for pointer in mapped]
        planes_by_pixel[dst_pixel] = [tile.planes[k][src_pixel] for k in referenced]

    fragments = max(len(colors) for colors in planes_by_pixel)
    planes = []
    for plane in range(fragments):
        planes.append([colors[plane] if plane < len(colors) else 0 for colors in planes_by_pixel])
    return Tile(pointers, planes)


def pointer_out_of_range(tile):
    """True when any sample pointer of the tile is at or above its fragment count."""
    return any(pointer >= tile.fragments for pixel in tile.pointers for pointer in pixel)


def destination_code(tile, revision):
    """Code of a converted tile's metadata word: uniform when every pixel holds one fragment."""
    if revision == RESPIN and tile.fragments == 1:
        return CODE_UNIFORM
    return CODE_COMPRESSED


# Metadata word

@dataclass(frozen=True)
class Metadata:
    offset: int
    count: int
    code: int = 0
    reserved: int = 0

    @property
    def fragments(self):
        return self.count + 1

    @classmethod
    def decode(cls, value):
        return cls(value & OFFSET_MASK, (value >> 24) & 7, (value >> 27) & 3, (value >> 29) & 7)

    def encode(self):
        return (self.offset & OFFSET_MASK) | (self.count << 24) | (self.code << 27) | (self.reserved << 29)

    def error(self, samples):
        return self.code >= 2 or self.fragments > samples


# Descriptor

@dataclass(frozen=True)
class Descriptor:
    src_base: int
    dst_base: int
    first_tile: int
    src_format: int
    dst_format: int
    continued: int
    wait: int
    tile_count: int
    dst_start: int

    @classmethod
    def decode(cls, value):
        return cls(src_base=value & 0xFFFFFFFF,
                   dst_base=(value >> 32) & 0xFFFFFFFF,
                   first_tile=(value >> 64) & 0xFFFFF,
                   src_format=(value >> 84) & 0x1F,
                   dst_format=(value >> 89) & 0x1F,
                   continued=(value >> 94) & 1,
                   wait=(value >> 95) & 1,
                   tile_count=(value >> 96) & 0xFFFF,
                   dst_start=(value >> 112) & 0xFFFF)

    def encode(self):
        return (self.src_base
                | self.dst_base << 32
                | self.first_tile << 64
                | self.src_format << 84
                | self.dst_format << 89
                | self.continued << 94
                | self.wait << 95
                | self.tile_count << 96
                | self.dst_start << 112)

    def drop_reason(self):
        if not Format.decode(self.src_format).legal():
            return "reserved code in src_format"
        if not Format.decode(self.dst_format).legal():
            return "reserved code in dst_format"
        if self.tile_count == 0:
            return "tile_count is 0"
        if self.first_tile + self.tile_count > TILE_LIMIT:
            return "first_tile + tile_count above 2^20"
        return None


@dataclass(frozen=True)
class Run:
    group: int
    first: int
    last: int

    def tiles(self):
        return range(4 * self.group + self.first, 4 * self.group + self.last + 1)


def split_runs(first_tile, tile_count):
    runs = []
    tile = first_tile
    end = first_tile + tile_count
    while tile < end:
        group = tile // 4
        last = min(end - 1, 4 * group + 3)
        runs.append(Run(group, tile % 4, last % 4))
        tile = last + 1
    return runs


# Engine

@dataclass
class DescriptorResult:
    descriptor: Descriptor
    dropped: str = None
    tiles: int = 0
    read_beats: int = 0
    write_beats: int = 0
    prepass_runs: int = 0
    meta_errors: int = 0
    pointer_errors: int = 0
    reads: set = field(default_factory=set)
    writes: set = field(default_factory=set)


class Engine:
    # Descriptors are applied one after another. That gives the final image of
    # any legal sequence, because a descriptor that reads what an earlier one
    # writes must have wait = 1.

    def __init__(self, memory=None, revision=BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.memory = dict(memory or {})
        self.offset = 0
        self.done_count = 0
        self.status = 0
        self.tiles = 0
        self.read_beats = 0
        self.write_beats = 0
        self.results = []

    def read(self, address, result):
        result.reads.update(range(4 * address, 4 * address + 4))
        return self.memory.get(address, 0)

    def write(self, address, value, strobe, result):
        old = self.memory.get(address, 0)
        for byte in range(16):
            if strobe >> byte & 1:
                old = (old & ~(0xFF << (8 * byte))) | (value & (0xFF << (8 * byte)))
                result.writes.add(4 * address + byte // 4)
        self.memory[address] = old

    def submit(self, descriptor):
        result = DescriptorResult(descriptor)
        self.results.append(result)
        result.dropped = descriptor.drop_reason()
        if result.dropped:
            self.status |= STATUS_DESC_ERR
            return result

        if not descriptor.continued:
            self.offset = descriptor.dst_start * 256

        for run in split_runs(descriptor.first_tile, descriptor.tile_count):
            self.convert_run(descriptor, run, result)

        self.done_count = (self.done_count + 1) & 0xFFFFFFFF
        self.status |= STATUS_DONE
        self.tiles += result.tiles
        self.read_beats += result.read_beats
        self.write_beats += result.write_beats
        return result

    def convert_run(self, descriptor, run, result):
        src_format = Format.decode(descriptor.src_format)
        dst_format = Format.decode(descriptor.dst_format)
        src_surface = descriptor.src_base << SURFACE_SHIFT
        dst_surface = descriptor.dst_base << SURFACE_SHIFT

        # metadata beat, only the run's words are used
        meta_beat = self.memory.get(src_surface + run.group, 0)
        result.read_beats += 1
        sources = []
        for tile in run.tiles():
            slot = tile % 4
            result.reads.add(4 * (src_surface + run.group) + slot)
            metadata = Metadata.decode(meta_beat >> (32 * slot))
            if metadata.error(src_format.samples):
                self.status |= STATUS_META_ERR
                result.meta_errors += 1
            size = tile_words(src_format.encoding, src_format.samples, metadata.fragments)
            sources.append((tile, metadata, size))

        # data span and the mask pre-pass
        for (_, previous, size), (_, metadata, _) in zip(sources, sources[1:]):
            if metadata.offset != previous.offset + size:
                raise UnspecifiedInput(f"source tiles of group {run.group} are not packed")
        span = sum(size for _, _, size in sources)
        result.read_beats += span
        if span > PREPASS_THRESHOLD:
            result.prepass_runs += 1
            for _, metadata, _ in sources:
                result.read_beats += mask_words(src_format.encoding, src_format.samples, metadata.fragments)

        # convert and write tile by tile in grant order
        dst_meta = 0
        strobe = 0
        for tile, metadata, size in sources:
            address = src_surface + metadata.offset
            words = [self.read(address + k, result) for k in range(size)]
            source_tile = tile_from_words(words, src_format, metadata.fragments)
            if pointer_out_of_range(source_tile):
                result.pointer_errors += 1
                if self.revision == RESPIN:
                    self.status |= STATUS_PTR_ERR
            converted = convert_tile(source_tile, src_format, dst_format)
            dst_words = tile_to_words(converted, dst_format)

            base = self.offset
            self.offset = (self.offset + len(dst_words)) & OFFSET_MASK
            for k, word in enumerate(dst_words):
                self.write(dst_surface + base + k, word, 0xFFFF, result)

            slot = tile % 4
            code = destination_code(converted, self.revision)
            dst_meta |= Metadata(base, converted.fragments - 1, code).encode() << (32 * slot)
            strobe |= 0xF << (4 * slot)
            result.write_beats += len(dst_words)
            result.tiles += 1

        self.write(dst_surface + run.group, dst_meta, strobe, result)
        result.write_beats += 1

    def write_status(self, value):
        """A write to STATUS: 1 clears DONE or DESC_ERR, and 1 in either of bits 2 and 3 clears both."""
        clear = value & (STATUS_DONE | STATUS_DESC_ERR)
        if value & (STATUS_META_ERR | STATUS_PTR_ERR):
            clear |= STATUS_META_ERR | STATUS_PTR_ERR
        self.status &= ~clear

    def core_reset(self):
        """rst_n: the registers and the slices' status bits return to 0."""
        self.offset = 0
        self.done_count = 0
        self.status = 0

    def axil_reset(self):
        """axil_rst_n resets the AXI front alone, so every register keeps its value."""

    def registers(self):
        return {"DONE_COUNT": self.done_count,
                "DST_OFFSET": self.offset,
                "STATUS": self.status}
