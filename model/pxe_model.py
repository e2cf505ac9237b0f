import zlib
from dataclasses import dataclass

import numpy as np

TILE = 32
SUBBLOCK = 16
TOP_PLANE = 10
MAGNITUDE_PLANES = 11
NO_PLANE = 15
SIGN_SLOT = 11
SIGNIFICANT_SLOT = 12
GROUP_BITS_MAX = 1 + 2 * SUBBLOCK
HEADER_MARK = 0xA
STATUS_MARK = 0x5
ABORTED_CLOSE = 0x5002_0000
KIND_BASE = 0
KIND_REFINE = 1
MAX_COLOURS = 8  # CLASS register reset values
MIN_EDGES = 16
BASE_PLANE = 6  # CODING register reset values
REFINE_PLANES = 1
LOW_WATERMARK = 256  # WATERMARKS register reset values, in bytes
HIGH_WATERMARK = 1024
WORD_BYTES = 4
CREDIT_MAX = 0xFFFF
REVISIONS = ("A0", "A1", "B0", "C0", "D0")
FULL_LAYER = ("B0", "C0", "D0")  # revisions with B0's function
LOW_POWER = ("C0", "D0")  # revisions with C0's scan and sweep rules
SLOTS = ("base", "text", "picture")  # in order of priority
BANKS = 5  # tile-state banks of A0 to C0
BANK_ENTRIES = 512
AGE_LIMIT = 1 << 15  # the scan clamps older stamps, so an age never reads higher

# Fetch port and its B0 arbitration
BURST_BEATS = 4
BURSTS_OUTSTANDING = 16
TRANSFORM_FIFO_BEATS = 16
SUBBLOCK_BEATS = 64
PIXELS_PER_BEAT = 4
DETECT_SHARE = 5  # detect beats earned in every SHARE_WINDOW cycles
SHARE_WINDOW = 16
SHARE_BASIS = "time"
DETECT_CAP = 1  # spare detect bursts outstanding while encode work is under way
SPARE_FILL = 12  # beats in the transform's FIFO before a spare detect burst may go
DETECT_ACCOUNT_LIMIT = 127  # det_tokens is 7 bits, so the account holds just under two bursts
MEMORY_LATENCY = 6  # testbench memory, issue to first beat, in core cycles
FRAME_CYCLES = 1_966_000  # one 60 Hz frame at 118 MHz
FRAME_PIXELS = 1920 * 1200


class PacketError(Exception):
    pass


# PIXELS

def pixel_word(red, green, blue, spare=0):
    return ((spare & 0xFF) << 24) | ((red & 0xFF) << 16) | ((green & 0xFF) << 8) | (blue & 0xFF)


def pixel_rgb(word):
    return (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF


def beat_word(pixels):
    value = 0
    for index, pixel in enumerate(pixels):
        value |= (int(pixel) & 0xFFFF_FFFF) << (32 * index)
    return value


def beat_pixels(beat):
    return [(beat >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]


def tiles_high(height_lines):
    return (height_lines + TILE - 1) // TILE


def is_half_row(tile_row, height_lines):
    return tile_row == tiles_high(height_lines) - 1 and height_lines % TILE == SUBBLOCK


def subblock_count(half):
    return 2 if half else 4


def subblock_origin(index):
    return SUBBLOCK * (index >> 1), SUBBLOCK * (index & 1)


def frame_tiles(frame, width_tiles, height_lines):
    """Yield (tile, tile_row, tile_col, half, pixels) in raster order of tiles."""
    frame = np.asarray(frame, dtype=np.uint32)
    for tile_row in range(tiles_high(height_lines)):
        half = is_half_row(tile_row, height_lines)
        rows = SUBBLOCK if half else TILE
        for tile_col in range(width_tiles):
            top = tile_row * TILE
            left = tile_col * TILE
            pixels = frame[top:top + rows, left:left + TILE].copy()
            yield tile_row * width_tiles + tile_col, tile_row, tile_col, half, pixels


def tile_is_half(pixels):
    return np.asarray(pixels).shape[0] == SUBBLOCK


def subblock_pixels(pixels, index):
    row, col = subblock_origin(index)
    return np.asarray(pixels, dtype=np.uint32)[row:row + SUBBLOCK, col:col + SUBBLOCK]


def pass_pixels(pixels):
    """Pixel words of a tile in pass order: sub-blocks, then rows, then columns."""
    order = []
    for index in range(subblock_count(tile_is_half(pixels))):
        order.extend(int(word) for word in subblock_pixels(pixels, index).reshape(-1))
    return order


def pass_beats(pixels):
    order = pass_pixels(pixels)
    return [beat_word(order[start:start + 4]) for start in range(0, len(order), 4)]


def burst_addresses(frame_base, stride, tile_row, tile_col, half):
    """Start address of every 4-beat burst of one tile pass, in issue order."""
    addresses = []
    for index in range(subblock_count(half)):
        for row in range(SUBBLOCK):
            line = tile_row * TILE + SUBBLOCK * (index >> 1) + row
            column = tile_col * TILE + SUBBLOCK * (index & 1)
            addresses.append(frame_base + line * stride + column * 4)
    return addresses


# SIGNATURE

def signature(pixels):
    data = bytearray()
    for word in pass_pixels(pixels):
        data.append(word & 0xFF)
        data.append((word >> 8) & 0xFF)
        data.append((word >> 16) & 0xFF)
    return zlib.crc32(bytes(data)) & 0xFFFF_FFFF


# CLASSIFIER

def classify(pixels, max_colours=MAX_COLOURS, min_edges=MIN_EDGES):
    """Return (colours, edges, text) as the detect pass counts them."""
    colour_set = set()
    edges = 0
    for index in range(subblock_count(tile_is_half(pixels))):
        block = subblock_pixels(pixels, index) & 0xFF_FFFF
        colour_set.update(int(word) for word in block.reshape(-1))
        edges += int(np.count_nonzero(block[:, 1:] != block[:, :-1]))
    colours = min(len(colour_set), 16)
    text = colours <= max_colours and edges >= min_edges
    return colours, edges, int(text)


# COLOUR TRANSFORM

def colour_forward(pixels):
    words = np.asarray(pixels, dtype=np.int64)
    red = (words >> 16) & 0xFF
    green = (words >> 8) & 0xFF
    blue = words & 0xFF
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return np.stack([y, co, cg])


def colour_inverse(components):
    y, co, cg = (np.asarray(component, dtype=np.int64) for component in components)
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


# WAVELET

def lift_forward(samples):
    """One 5/3 step along the last axis: low band then high band."""
    x = np.asarray(samples, dtype=np.int64)
    even = x[..., 0::2]
    odd = x[..., 1::2]
    right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    high = odd - ((even + right) >> 1)
    left = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    low = even + ((left + high + 2) >> 2)
    return np.concatenate([low, high], axis=-1)


def lift_inverse(bands):
    y = np.asarray(bands, dtype=np.int64)
    half = y.shape[-1] // 2
    low = y[..., :half]
    high = y[..., half:]
    left = np.concatenate([high[..., :1], high[..., :-1]], axis=-1)
    even = low - ((left + high + 2) >> 2)
    right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    odd = high + ((even + right) >> 1)
    x = np.empty_like(y)
    x[..., 0::2] = even
    x[..., 1::2] = odd
    return x


def _rows_then_columns(block, step):
    block = step(block)
    return np.swapaxes(step(np.swapaxes(block, -1, -2)), -1, -2)


def _columns_then_rows(block, step):
    block = np.swapaxes(step(np.swapaxes(block, -1, -2)), -1, -2)
    return step(block)


def wavelet_forward(block):
    """Two levels on the last two axes (16 x 16), Mallat layout."""
    c = _rows_then_columns(np.asarray(block, dtype=np.int64), lift_forward)
    c[..., :8, :8] = _rows_then_columns(c[..., :8, :8], lift_forward)
    return c


def wavelet_inverse(coefficients):
    c = np.array(coefficients, dtype=np.int64)
    c[..., :8, :8] = _columns_then_rows(c[..., :8, :8], lift_inverse)
    return _columns_then_rows(c, lift_inverse)


def subblock_coefficients(block_pixels):
    """c[component][row][col] of one 16 x 16 sub-block, components Y, Co, Cg."""
    return wavelet_forward(colour_forward(block_pixels))


def tile_coefficients(pixels):
    count = subblock_count(tile_is_half(pixels))
    return np.stack([subblock_coefficients(subblock_pixels(pixels, index)) for index in range(count)])


def subblock_from_coefficients(coefficients):
    red, green, blue = colour_inverse(wavelet_inverse(coefficients))
    red, green, blue = (np.clip(value, 0, 255) for value in (red, green, blue))
    return ((red << 16) | (green << 8) | blue).astype(np.uint32)


def tile_from_coefficients(coefficients):
    count = len(coefficients)
    pixels = np.zeros((TILE if count == 4 else SUBBLOCK, TILE), dtype=np.uint32)
    for index in range(count):
        row, col = subblock_origin(index)
        pixels[row:row + SUBBLOCK, col:col + SUBBLOCK] = subblock_from_coefficients(coefficients[index])
    return pixels


# COEFFICIENT BUFFER

def buffer_address(row, slot):
    return 16 * row + slot


def _plane_word(bits):
    word = 0
    for component in range(3):
        for col in range(SUBBLOCK):
            if bits[component, col]:
                word |= 1 << (16 * component + col)
    return word


def buffer_words(coefficients, first_plane, last_plane=0):
    """Words the wavelet writes for one sub-block pass: {address: 48-bit word}."""
    magnitude = np.abs(coefficients)
    if magnitude.max() >= 1 << MAGNITUDE_PLANES:
        raise ValueError("coefficient magnitude exceeds 11 planes")
    words = {}
    for row in range(SUBBLOCK):
        for plane in range(first_plane, last_plane - 1, -1):
            words[buffer_address(row, plane)] = _plane_word((magnitude[:, row, :] >> plane) & 1)
        words[buffer_address(row, SIGN_SLOT)] = _plane_word(coefficients[:, row, :] < 0)
        words[buffer_address(row, SIGNIFICANT_SLOT)] = _plane_word((magnitude[:, row, :] >> (first_plane + 1)) != 0)
    return words


# CODE

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, bits):
        self.bits.extend(bits)

    def words(self):
        padded = self.bits + [0] * (-len(self.bits) % 32)
        result = []
        for start in range(0, len(padded), 32):
            word = 0
            for bit in padded[start:start + 32]:
                word = (word << 1) | bit
            result.append(word)
        return result


class BitReader:
    def __init__(self, words):
        self.words = [int(word) & 0xFFFF_FFFF for word in words]
        self.position = 0

    def get(self):
        if self.position >= 32 * len(self.words):
            raise PacketError("payload overrun")
        word = self.words[self.position >> 5]
        bit = (word >> (31 - (self.position & 31))) & 1
        self.position += 1
        return bit

    def check_end(self):
        used_words = (self.position + 31) // 32
        if used_words != len(self.words):
            raise PacketError(f"payload has {len(self.words)} words, code used {used_words}")
        for position in range(self.position, 32 * len(self.words)):
            if (self.words[position >> 5] >> (31 - (position & 31))) & 1:
                raise PacketError("non-zero padding")


def code_group(plane_bits, sign_bits, significant):
    """Bits of one group of 16 and the significance after it (16-bit masks, bit = column)."""
    if significant == 0 and plane_bits == 0:
        return [0], significant
    bits = [1]
    for col in range(SUBBLOCK):
        bit = (plane_bits >> col) & 1
        bits.append(bit)
        if not (significant >> col) & 1 and bit:
            bits.append((sign_bits >> col) & 1)
            significant |= 1 << col
    return bits, significant


def decode_group(reader, significant):
    """Return (plane_bits, new_sign_bits, significant) read from one group."""
    if reader.get() == 0:
        return 0, 0, significant
    plane_bits = 0
    sign_bits = 0
    for col in range(SUBBLOCK):
        bit = reader.get()
        plane_bits |= bit << col
        if not (significant >> col) & 1 and bit:
            sign_bits |= reader.get() << col
            significant |= 1 << col
    return plane_bits, sign_bits, significant


def _lanes(word, component):
    return (word >> (16 * component)) & 0xFFFF


def code_subblock(words, first_plane, last_plane, writer, group_sizes=None):
    """Code one sub-block from its buffer words, as the plane coder reads them."""
    significant = [[_lanes(words[buffer_address(row, SIGNIFICANT_SLOT)], component) for component in range(3)]
                   for row in range(SUBBLOCK)]
    for plane in range(first_plane, last_plane - 1, -1):
        for row in range(SUBBLOCK):
            plane_word = words[buffer_address(row, plane)]
            sign_word = words[buffer_address(row, SIGN_SLOT)]
            for component in range(3):
                bits, significant[row][component] = code_group(
                    _lanes(plane_word, component), _lanes(sign_word, component), significant[row][component])
                writer.put(bits)
                if group_sizes is not None:
                    group_sizes.append(len(bits))


def payload_words(pixels, first_plane, last_plane, group_sizes=None):
    writer = BitWriter()
    for coefficients in tile_coefficients(pixels):
        code_subblock(buffer_words(coefficients, first_plane, last_plane), first_plane, last_plane,
                      writer, group_sizes)
    return writer.words()


def decode_subblock(reader, first_plane, last_plane, magnitude, negative):
    """Add planes first..last to one sub-block's known magnitudes and signs, in place."""
    for plane in range(first_plane, last_plane - 1, -1):
        for row in range(SUBBLOCK):
            for component in range(3):
                significant = 0
                for col in range(SUBBLOCK):
                    if magnitude[component, row, col]:
                        significant |= 1 << col
                plane_bits, sign_bits, _ = decode_group(reader, significant)
                for col in range(SUBBLOCK):
                    if (plane_bits >> col) & 1:
                        magnitude[component, row, col] |= 1 << plane
                    if (sign_bits >> col) & 1:
                        negative[component, row, col] = True


# PACKET

def header_word(tile, half, text, kind, first_plane, last_plane):
    return ((HEADER_MARK << 28) | (int(half) << 26) | (int(text) << 25) | (kind << 24)
            | (first_plane << 20) | (last_plane << 16) | (tile & 0xFFF))


def status_word(payload_count, aborted=False, error=False):
    return (STATUS_MARK << 28) | (int(aborted) << 17) | (int(error) << 16) | (payload_count & 0xFFFF)


def pass_planes(kind, base_plane=BASE_PLANE, next_plane=None, refine_planes=REFINE_PLANES):
    """(first_plane, last_plane) of a base or refinement pass."""
    if kind == KIND_BASE:
        return TOP_PLANE, base_plane
    return next_plane, max(next_plane - (refine_planes - 1), 0)


def plane_after(last_plane):
    return NO_PLANE if last_plane == 0 else last_plane - 1


def encode_tile(pixels, tile, kind, first_plane, last_plane, text=None, error=False, group_sizes=None):
    """Expected packet words of one tile pass: header, payload, CRC word, status word."""
    if text is None:
        text = classify(pixels)[2]
    half = tile_is_half(pixels)
    payload = payload_words(pixels, first_plane, last_plane, group_sizes)
    return ([header_word(tile, half, text, kind, first_plane, last_plane)] + payload
            + [signature(pixels), status_word(len(payload), error=error)])


def parse_packet(words):
    """Split one packet into its fields, or raise PacketError on bad framing."""
    words = [int(word) & 0xFFFF_FFFF for word in words]
    if len(words) == 1 and words[0] == ABORTED_CLOSE:
        raise PacketError("aborted close")
    if len(words) < 3:
        raise PacketError("packet shorter than header, CRC and status")
    header, crc, status = words[0], words[-2], words[-1]
    if header >> 28 != HEADER_MARK or (header >> 27) & 1 or (header >> 12) & 0xF:
        raise PacketError("bad header word")
    if status >> 28 != STATUS_MARK or (status >> 18) & 0x3FF:
        raise PacketError("bad status word")
    packet = {
        "tile": header & 0xFFF,
        "half": (header >> 26) & 1,
        "text": (header >> 25) & 1,
        "kind": (header >> 24) & 1,
        "first_plane": (header >> 20) & 0xF,
        "last_plane": (header >> 16) & 0xF,
        "payload": words[1:-2],
        "crc": crc,
        "aborted": (status >> 17) & 1,
        "error": (status >> 16) & 1,
        "count": status & 0xFFFF,
    }
    if packet["count"] != len(packet["payload"]):
        raise PacketError("status count differs from payload length")
    if not TOP_PLANE >= packet["first_plane"] >= packet["last_plane"]:
        raise PacketError("bad plane range")
    return packet


# GOVERNOR

def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is none of {', '.join(REVISIONS)}")
    return revision


def charge(credit, budget=None, word_written=False):
    """Credit after one core cycle. A budget loads it, and a word written in the same cycle is charged to the
    new budget. A word takes 4 bytes and the credit saturates at 0."""
    start = credit if budget is None else budget
    if not 0 <= start <= CREDIT_MAX:
        raise ValueError(f"credit {start} out of 16 bits")
    return max(start - WORD_BYTES, 0) if word_written else start


def eligible_slots(credit, low_watermark=LOW_WATERMARK, high_watermark=HIGH_WATERMARK, revision="A0"):
    """Slots that a pick may take, judged on the credit after the charge of the cycle's word.

    A1 ties the text slot's low-watermark term true (starved-link rule), so text stays eligible below the low
    watermark, and B0 keeps that rule. Picture refinements still need the high watermark."""
    check_revision(revision)
    text_low = credit >= low_watermark or revision != "A0"
    at_or_above_high = credit >= high_watermark
    slots = {"base"}
    if text_low or at_or_above_high:
        slots.add("text")
    if at_or_above_high:
        slots.add("picture")
    return slots


def pick(valid_slots, credit, low_watermark=LOW_WATERMARK, high_watermark=HIGH_WATERMARK, revision="A0"):
    """The slot that the governor picks among the valid ones, or None."""
    allowed = eligible_slots(credit, low_watermark, high_watermark, revision)
    for slot in SLOTS:
        if slot in valid_slots and slot in allowed:
            return slot
    return None


# BUDGET-STARVED STATUS

class StarvedStatus:
    """STATUS.budget_starved, stepped once a core cycle. A0 has no such bit and reads 0.

    An interval runs from the cycle after one budget event through the cycle of the next, which still holds the
    old credit. The first event after a core reset only opens an interval. A network reset makes no event and
    leaves the interval running."""

    def __init__(self, revision="A0"):
        self.revision = check_revision(revision)
        self.core_reset()

    def core_reset(self):
        self.zero_run = False
        self.value = False

    def step(self, budget_event, credit, clear=False):
        """One cycle with its budget event, the credit register in that cycle and a write of 1 to bit 3. Returns
        the bit as read from the next cycle on. A set in the cycle of a clear is kept."""
        if self.revision == "A0":
            return self.value
        empty = credit == 0
        set_now = budget_event and self.zero_run and empty
        self.value = set_now or (self.value and not clear)
        self.zero_run = budget_event or (self.zero_run and empty)
        return self.value


def starving_events(credits, events, revision="A0"):
    """Budget events that set the bit, by the rule as the specification states it: the credit was 0 in every
    cycle since the previous event. credits[c] is the credit register in cycle c after a core reset."""
    if check_revision(revision) == "A0":
        return []
    return [event for previous, event in zip(events, events[1:])
            if all(credits[cycle] == 0 for cycle in range(previous + 1, event + 1))]


# GEOMETRY AND TILE STATE

@dataclass(frozen=True)
class Geometry:
    """Display limits, ID and tile-state banks of a revision. The registers reset to the largest display.

    A0 to C0 fill the banks in tile order (bank t[11:9], address t[8:0]). D0 interleaves them (bank t[1:0],
    address t[11:2]), so neighbouring tiles lie in different banks."""
    banks: int
    bank_entries: int
    interleaved: bool
    width_limit: int  # WIDTH_TILES
    height_limit: int  # HEIGHT_LINES
    width_bits: int
    id_low: int  # ID[7:0]


A0_GEOMETRY = Geometry(BANKS, BANK_ENTRIES, False, 60, 1200, 6, 0x00)
D0_GEOMETRY = Geometry(4, 1024, True, 80, 1600, 7, 0xD0)
STRIDE_FIELD = (15, 6)
HEIGHT_FIELD = (10, 4)


def geometry(revision):
    return D0_GEOMETRY if check_revision(revision) == "D0" else A0_GEOMETRY


def packed_stride(width_tiles):
    return TILE * WORD_BYTES * width_tiles


def field_mask(high, low):
    return (1 << (high + 1)) - (1 << low)


def geometry_read(register, written, revision="A0"):
    """Value that LINE_STRIDE, WIDTH_TILES or HEIGHT_LINES reads after a write."""
    fields = {"LINE_STRIDE": STRIDE_FIELD, "WIDTH_TILES": (geometry(revision).width_bits - 1, 0),
              "HEIGHT_LINES": HEIGHT_FIELD}
    if register not in fields:
        raise ValueError(f"{register!r} is no geometry register")
    return written & field_mask(*fields[register])


def check_geometry(width_tiles, height_lines, stride, revision="A0"):
    """Tile count of a display, or ValueError where a geometry register value is not legal in the revision. A
    stride that the field holds whole is a multiple of 64 below 65,536."""
    layout = geometry(revision)
    if not 1 <= width_tiles <= layout.width_limit:
        raise ValueError(f"WIDTH_TILES {width_tiles} is outside 1 to {layout.width_limit} in {revision}")
    if not SUBBLOCK <= height_lines <= layout.height_limit or height_lines % SUBBLOCK:
        raise ValueError(f"HEIGHT_LINES {height_lines} is outside 16 to {layout.height_limit} in steps of 16")
    if stride < packed_stride(width_tiles) or geometry_read("LINE_STRIDE", stride) != stride:
        raise ValueError(f"LINE_STRIDE {stride} does not hold a line of {width_tiles} tiles")
    return width_tiles * tiles_high(height_lines)


def bank_address(tile, revision="A0"):
    """(bank, address) of a tile's state entry."""
    layout = geometry(revision)
    if not 0 <= tile < layout.banks * layout.bank_entries:
        raise ValueError(f"tile {tile} has no state entry in {revision}")
    if layout.interleaved:
        return tile % layout.banks, tile // layout.banks
    return tile // layout.bank_entries, tile % layout.bank_entries


def tile_of(bank, address, revision="A0"):
    layout = geometry(revision)
    if not (0 <= bank < layout.banks and 0 <= address < layout.bank_entries):
        raise ValueError(f"bank {bank} address {address} is no state entry in {revision}")
    if layout.interleaved:
        return layout.banks * address + bank
    return layout.bank_entries * bank + address


def init_sweep(revision="A0"):
    """Tiles that the initialization sweep writes in each of its cycles, one address of every bank a cycle."""
    layout = geometry(revision)
    return [[tile_of(bank, address, revision) for bank in range(layout.banks)]
            for address in range(layout.bank_entries)]


# REGISTER FIELDS

CONTROL_FIELDS = {"enable": 0, "refresh": 1, "detect_hold": 2}
STATUS_FIELDS = {"init_busy": 0, "axi_error": 1, "credit_empty": 2, "budget_starved": 3, "stream_aborted": 4}


def register_fields(register, revision="A0"):
    """Listed fields of CONTROL or STATUS in a revision, as {name: bit}.

    CONTROL.detect_hold exists from B0 on. STATUS.stream_aborted is listed in A0 and A1, where it reads 0, and
    B0 no longer lists it."""
    check_revision(revision)
    if register == "CONTROL":
        return {name: bit for name, bit in CONTROL_FIELDS.items() if name != "detect_hold" or revision in FULL_LAYER}
    if register == "STATUS":
        return {name: bit for name, bit in STATUS_FIELDS.items() if name != "stream_aborted" or revision not in FULL_LAYER}
    raise ValueError(f"no field view of register {register!r}")


def register_read(register, values, revision="A0"):
    """Value read from CONTROL or STATUS, given the state of each field by name.

    Fields that a revision does not implement read 0: refresh always, budget_starved in A0 and stream_aborted in
    every revision."""
    fields = register_fields(register, revision)
    unknown = set(values) - set(fields)
    if unknown:
        raise ValueError(f"{register} of {revision} has no field {', '.join(sorted(unknown))}")
    silent = {"refresh", "stream_aborted"} | ({"budget_starved"} if revision == "A0" else set())
    word = 0
    for name, value in values.items():
        if value and name not in silent:
            word |= 1 << fields[name]
    return word


ID_MARK = 0x5058
COEFFS_PER_CYCLE = 16


def register_resets(revision="A0"):
    """Reset value of every register by name."""
    layout = geometry(revision)
    return {
        "ID": ID_MARK << 16 | COEFFS_PER_CYCLE << 8 | layout.id_low,
        "CONTROL": 0,
        "STATUS": register_read("STATUS", {"init_busy": 1, "credit_empty": 1}, revision),
        "FRAME_BASE": 0,
        "LINE_STRIDE": packed_stride(layout.width_limit),
        "WIDTH_TILES": layout.width_limit,
        "HEIGHT_LINES": layout.height_limit,
        "CODING": REFINE_PLANES << 4 | BASE_PLANE,
        "WATERMARKS": HIGH_WATERMARK << 16 | LOW_WATERMARK,
        "CLASS": MIN_EDGES << 16 | MAX_COLOURS,
        "CREDIT": 0,
        "BUDGET_SKIPPED": 0,
        "PERF_PLANES": 0,
        "PERF_PLANE_CYCLES": 0,
        "PERF_DECISION": 0,
    }


# FETCH ARBITRATION

@dataclass(frozen=True)
class FetchRule:
    """Burst issue rule of the fetch unit.

    The detect account is kept in units of 1 / share_window beat, so a burst costs 4 * share_window units, and it
    never falls below 0 nor rises above account_limit (two bursts when None). A detect burst is due once the account
    holds a burst (basis "cycles" and "time") or on the evenly spread turns of detect_share in every share_window
    bursts issued while both kinds want (basis "issues").

    * "time" is B0's RTL. The account earns detect_share units every cycle whatever either side does, and every
      detect burst spends a burst's worth. While encode work is under way, a detect burst that is not due needs
      spare_fill beats in the transform's FIFO and fewer than detect_cap detect bursts outstanding.
    * "cycles" earns and spends only while both kinds want, and the cap holds while an encode pass has bursts to
      issue, with no FIFO condition. B0_DRAFT_FETCH, FetchRule(3, 10, 1, "cycles"), is the rule that B0 was first
      modelled with.
    * A0 and A1 issue an encode burst first whenever the transform has room and let detect bursts take every other
      free slot, which is FetchRule(0, 1, BURSTS_OUTSTANDING, "issues")."""
    detect_share: int = DETECT_SHARE
    share_window: int = SHARE_WINDOW
    detect_cap: int = DETECT_CAP
    basis: str = SHARE_BASIS
    spare_fill: int = SPARE_FILL
    account_limit: int = DETECT_ACCOUNT_LIMIT

    def detect_turn(self, position):
        share, window = self.detect_share, self.share_window
        return (position + 1) * share // window > position * share // window

    def burst_cost(self):
        return BURST_BEATS * self.share_window

    def limit(self):
        return 2 * self.burst_cost() if self.account_limit is None else self.account_limit


A0_FETCH = FetchRule(0, 1, BURSTS_OUTSTANDING, "issues", 0, None)
B0_FETCH = FetchRule()
B0_DRAFT_FETCH = FetchRule(3, 10, 1, "cycles", 0, None)


class FetchArbiter:
    """Burst issue of the fetch unit against a memory of fixed latency, stepped once a core cycle.

    An issue needs the address register to be empty (so at most one burst every other cycle) and fewer than 16
    bursts outstanding. The memory returns the beats of each burst in issue order, one a cycle, the first no
    sooner than latency cycles after the issue. A burst is outstanding up to and including the cycle of its last
    beat. A due detect burst goes ahead of an encode burst and past the cap. Otherwise an encode burst goes first
    when the transform has room for its four beats, and a detect burst goes only under the rule's cap while encode
    work is under way."""

    def __init__(self, rule=B0_FETCH, latency=MEMORY_LATENCY):
        if rule.basis not in ("issues", "cycles", "time"):
            raise ValueError(f"share basis {rule.basis!r} is none of issues, cycles and time")
        self.rule = rule
        self.latency = latency
        self.cycle = 0
        self.address_busy = False
        self.position = 0
        self.earned = 0  # in units of 1 / share_window beat
        self.port_free = 0
        self.bursts = []  # (kind, cycle of the last beat) in issue order
        self.beats = {}  # cycle: kind of the beat on the pins

    def outstanding(self, kind=None):
        return sum(1 for burst_kind, _ in self.bursts if kind is None or burst_kind == kind)

    def owed(self):
        if self.rule.basis == "issues":
            return self.rule.detect_turn(self.position)
        return self.earned >= self.rule.burst_cost()

    def encode_busy(self, encode_want, room, waiting=False):
        """Encode work under way. B0 counts a waiting or starting pass and credits not yet returned, the older
        rules only an encode pass with bursts to issue."""
        if self.rule.basis != "time":
            return encode_want
        return encode_want or waiting or room < TRANSFORM_FIFO_BEATS

    def decide(self, encode_want, detect_want, room, buffered=0, waiting=False):
        """Kind of the burst issued this cycle, or None, without changing any state."""
        if self.address_busy or self.outstanding() >= BURSTS_OUTSTANDING:
            return None
        due = detect_want and self.owed()
        spare = buffered >= self.rule.spare_fill and self.outstanding("detect") < self.rule.detect_cap
        if encode_want and room >= BURST_BEATS and not due:
            return "encode"
        if detect_want and (due or spare or not self.encode_busy(encode_want, room, waiting)):
            return "detect"
        return None

    def step(self, encode_want, detect_want, room, buffered=0, waiting=False):
        """One cycle: returns (issued kind or None, kind of the beat on the pins or None).

        encode_want means that an encode pass has a burst to issue, room is the encode credit count (beats the
        transform's FIFO can still take, counting those of encode bursts issued), buffered is the beats that the
        FIFO holds and waiting marks a pass that is waiting or in its setup."""
        self.bursts = [burst for burst in self.bursts if burst[1] >= self.cycle]
        kind = self.decide(encode_want, detect_want, room, buffered, waiting)
        beat = self.beats.pop(self.cycle, None)
        if kind is not None:
            first = max(self.cycle + self.latency, self.port_free)
            for offset in range(BURST_BEATS):
                self.beats[first + offset] = kind
            self.port_free = first + BURST_BEATS
            self.bursts.append((kind, self.port_free - 1))

        # detect account
        spent = self.rule.burst_cost() if kind == "detect" else 0
        if self.rule.basis == "time":
            self.earned = min(max(self.earned + self.rule.detect_share - spent, 0), self.rule.limit())
        elif encode_want and detect_want:
            if kind is not None:
                self.position = (self.position + 1) % self.rule.share_window
            self.earned = min(self.earned + self.rule.detect_share, self.rule.limit())
            self.earned = max(self.earned - spent, 0)

        self.address_busy = kind is not None
        self.cycle += 1
        return kind, beat


def issue_sequence(wants, rule=B0_FETCH, latency=MEMORY_LATENCY):
    """Issued kind of each cycle ("encode", "detect" or None) for per-cycle arguments of FetchArbiter.step,
    (encode_want, detect_want, room) and optionally buffered and waiting."""
    arbiter = FetchArbiter(rule, latency)
    return [arbiter.step(*want)[0] for want in wants]


def simulate_fetch(cycles, rule=B0_FETCH, latency=MEMORY_LATENCY, drain=1.0, encode=True, detect=True, warm=400):
    """Beats a cycle of each kind with the transform taking encode beats at a mean rate of drain beats a cycle.

    encode and detect say whether an encode pass always has bursts to issue and whether the sweep always wants.
    The figures count the beats after warm cycles."""
    arbiter = FetchArbiter(rule, latency)
    credits = TRANSFORM_FIFO_BEATS
    held = 0
    pace = 0.0
    counts = {"encode": 0, "detect": 0}
    issues = []
    for cycle in range(cycles):
        room = credits
        kind, beat = arbiter.step(encode, detect, room, held)
        if kind == "encode" and room < BURST_BEATS:
            raise AssertionError(f"encode burst issued with room for {room} beats")
        if arbiter.outstanding() > BURSTS_OUTSTANDING:
            raise AssertionError(f"{arbiter.outstanding()} bursts outstanding")
        issues.append(kind)

        # transform intake
        if beat == "encode":
            held += 1
        pace += drain
        taken = held > 0 and pace >= 1.0
        if taken:
            held -= 1
            pace -= 1.0
        pace = min(pace, 1.0)
        credits += int(taken) - (BURST_BEATS if kind == "encode" else 0)
        if not 0 <= held <= TRANSFORM_FIFO_BEATS or not 0 <= credits <= TRANSFORM_FIFO_BEATS:
            raise AssertionError(f"transform FIFO holds {held} beats with {credits} credits")
        if beat is not None and cycle >= warm:
            counts[beat] += 1
    span = cycles - warm
    return {
        "encode_beats_per_cycle": counts["encode"] / span,
        "detect_pixels_per_cycle": PIXELS_PER_BEAT * counts["detect"] / span,
        "issues": issues,
    }


def shared_rates(rule=B0_FETCH):
    """Rates when both kinds want every issue and the port carries a beat every cycle: the share rule alone.

    Returns encode beats a cycle, detect pixels a cycle, cycles for a sub-block's 64 beats and the detect rate
    that one 1920x1200 frame in 60 Hz needs."""
    detect = rule.detect_share / rule.share_window
    encode = 1.0 - detect
    return {
        "encode_beats_per_cycle": encode,
        "detect_pixels_per_cycle": PIXELS_PER_BEAT * detect,
        "subblock_cycles": SUBBLOCK_BEATS / encode if encode else float("inf"),
        "detect_pixels_needed": FRAME_PIXELS / FRAME_CYCLES,
    }


def credit_bound(latency=MEMORY_LATENCY, queued_beats=0):
    """Encode beats a cycle that the transform's 16-beat FIFO allows when every encode burst waits behind
    queued_beats of other bursts: the FIFO's beats over the round trip of a burst."""
    return TRANSFORM_FIFO_BEATS / (latency + queued_beats + BURST_BEATS)


def latency_limit(subblock_cycles, queued_beats=0):
    """Longest read latency at which the credit bound still lets encode reach subblock_cycles a sub-block.

    With queued_beats = 0 this is a limit that no arbitration can pass. A running sweep puts about one detect
    burst ahead of each encode burst, so queued_beats = BURST_BEATS gives the limit with the sweep."""
    return TRANSFORM_FIFO_BEATS * subblock_cycles // SUBBLOCK_BEATS - BURST_BEATS - queued_beats


def fetch_figures(latencies=(6, 14, 20, 30, 64), drains=(1.0, 64 / 72, 64 / 96), cycles=12000, rule=B0_FETCH):
    """Cycles a sub-block and detect pixels a cycle while a sweep runs, and cycles a sub-block with the sweep held,
    for each latency and transform rate: {(latency, drain): (shared_cycles, detect_pixels, held_cycles)}."""
    figures = {}
    for latency in latencies:
        for drain in drains:
            shared = simulate_fetch(cycles, rule, latency, drain)
            held = simulate_fetch(cycles, rule, latency, drain, detect=False)
            figures[latency, drain] = (SUBBLOCK_BEATS / shared["encode_beats_per_cycle"],
                                       shared["detect_pixels_per_cycle"],
                                       SUBBLOCK_BEATS / held["encode_beats_per_cycle"])
    return figures


# SLOT REFILL

def age_key(interval, stamp):
    return min((interval - stamp) % (1 << 16), AGE_LIMIT)


def candidate_rank(candidate, slot):
    """Sort key, best first: oldest, then the lower next_plane for refinements, then the lower tile."""
    plane = 0 if slot == "base" else candidate["next_plane"]
    return (-candidate["age"], plane, candidate["tile"])


def slot_of(entry):
    """The slot whose rule an entry meets, or None."""
    if entry["in_flight"]:
        return None
    if entry["pending"]:
        return "base"
    if entry["sent"] and entry["next_plane"] != NO_PLANE:
        return "text" if entry["text"] else "picture"
    return None


def bank_candidates(entries, interval, tile_count, revision="B0"):
    """Best candidate of every bank for each slot at the end of a scan sweep.

    entries maps a tile to its state (pending, sent, in_flight, text, next_plane, stamp). From B0 on a sweep reads
    only the addresses that hold display tiles, which changes nothing here, because entries of tiles outside the
    display are ignored. Returns {slot: [candidate or None for each bank]}."""
    best = {slot: [None] * geometry(revision).banks for slot in SLOTS}
    for tile, entry in entries.items():
        slot = slot_of(entry)
        if tile >= tile_count or slot is None:
            continue
        candidate = {"tile": tile, "next_plane": entry["next_plane"], "age": age_key(interval, entry["stamp"])}
        bank = bank_address(tile, revision)[0]
        held = best[slot][bank]
        if held is None or candidate_rank(candidate, slot) < candidate_rank(held, slot):
            best[slot][bank] = candidate
    return best


def sweep_addresses(tile_count, revision="A0"):
    """Bank addresses a scan sweep reads. From B0 on it stops at the last address that a tile of the display uses,
    which is address ceil(T / 4) - 1 with D0's four interleaved banks."""
    layout = geometry(revision)
    if revision not in FULL_LAYER:
        return layout.bank_entries
    if layout.interleaved:
        return min((tile_count + layout.banks - 1) // layout.banks, layout.bank_entries)
    return min(tile_count, layout.bank_entries)


def sweep_pick_limit(tiles, revision="B0"):
    """Picks that one slot can get from a sweep whose eligible entries are these tiles. A0 and A1 give a slot once
    a sweep. From B0 on each bank offers its candidate and its second."""
    if not tiles:
        return 0
    if check_revision(revision) not in FULL_LAYER:
        return 1
    per_bank = {}
    for tile in tiles:
        bank = bank_address(tile, revision)[0]
        per_bank[bank] = per_bank.get(bank, 0) + 1
    return sum(min(count, 2) for count in per_bank.values())


def refill_picks(candidates, picks, revision="B0"):
    """Tiles that the slots give to a sequence of picks after one merge, None where the slot is empty.

    candidates is {slot: [candidate or None for each bank]} as a merge takes it. A0 and A1 give each slot once
    until the next merge. B0 holds every bank's candidate, fills the slot with the best one and refills a
    consumed slot with the best remaining one, each held candidate once."""
    check_revision(revision)
    held = {slot: sorted((candidate for candidate in candidates.get(slot, []) if candidate is not None),
                         key=lambda candidate, slot=slot: candidate_rank(candidate, slot))
            for slot in SLOTS}
    if revision not in FULL_LAYER:
        held = {slot: ranked[:1] for slot, ranked in held.items()}
    tiles = []
    for slot in picks:
        tiles.append(held[slot].pop(0)["tile"] if held[slot] else None)
    return tiles


# SWEEPS OF C0

SWEEP_INTERVALS = 4096  # budget intervals after which C0 sweeps for the stamp clamp alone


def scan_banks(address, tile_count, revision="C0"):
    """Banks that a scan read at one address enables. C0 and D0 read only the banks whose tile at that address
    lies inside the display, and earlier revisions read every bank."""
    banks = range(geometry(revision).banks)
    if revision not in LOW_POWER:
        return list(banks)
    return [bank for bank in banks if tile_of(bank, address, revision) < tile_count]


def decision_writes(entry, changed, text, revision="C0"):
    """Whether a change decision alters the entry as the sweep demand sees it. Every revision writes the class at
    each decision. C0 and D0 count it only when it sets pending on an entry that is not pending or changes the
    class, and earlier revisions, which have no sweep demand, count every decision."""
    if check_revision(revision) not in LOW_POWER:
        return True
    return (changed and not entry["pending"]) or text != entry["text"]


class SweepDemand:
    """C0's rule for starting a sweep: something that can change its result has happened since the last sweep
    started. A write in the cycle that a sweep starts counts for the next one."""

    def __init__(self, tile_count):
        self.tile_count = tile_count
        self.wanted = True  # the initialization sweep has written every entry
        self.intervals = 0

    def step(self, entry_written=False, tile_count=None, interval_advanced=False, sweep_started=False):
        """One cycle. Returns whether a sweep is wanted after it."""
        if sweep_started:
            self.wanted = False
            self.intervals = 0
        if interval_advanced:
            self.intervals += 1
        if tile_count is not None and tile_count != self.tile_count:
            self.tile_count = tile_count
            self.wanted = True
        if entry_written or self.intervals >= SWEEP_INTERVALS:
            self.wanted = True
        return self.wanted


# RECEIVER

class TileRecord:
    def __init__(self, half, crc, text):
        count = subblock_count(half)
        self.half = half
        self.crc = crc
        self.text = text
        self.last_plane = NO_PLANE
        self.magnitude = np.zeros((count, 3, SUBBLOCK, SUBBLOCK), dtype=np.int64)
        self.negative = np.zeros((count, 3, SUBBLOCK, SUBBLOCK), dtype=bool)

    def copy(self):
        record = TileRecord(self.half, self.crc, self.text)
        record.last_plane = self.last_plane
        record.magnitude = self.magnitude.copy()
        record.negative = self.negative.copy()
        return record

    def coefficients(self):
        return np.where(self.negative, -self.magnitude, self.magnitude)

    def lossless(self):
        return self.last_plane == 0

    def pixels(self):
        return tile_from_coefficients(self.coefficients())


class Receiver:
    """Applies bases and refinements by the CRC rule and rebuilds tiles."""

    def __init__(self):
        self.tiles = {}
        self.open_words = []
        self.log = []

    def feed(self, word, last):
        """Take one stream word; at stream_last return (applied, reason) for the packet."""
        self.open_words.append(int(word) & 0xFFFF_FFFF)
        if not last:
            return None
        words, self.open_words = self.open_words, []
        return self.accept(words)

    def accept(self, words):
        try:
            packet = parse_packet(words)
            record = self._apply(packet)
        except PacketError as error:
            self.log.append((False, str(error)))
            return False, str(error)
        self.tiles[packet["tile"]] = record
        reason = "base" if packet["kind"] == KIND_BASE else "refinement"
        self.log.append((True, reason))
        return True, reason

    def _apply(self, packet):
        if packet["aborted"]:
            raise PacketError("aborted")
        if packet["error"]:
            raise PacketError("AXI error")
        if packet["kind"] == KIND_BASE:
            if packet["first_plane"] != TOP_PLANE:
                raise PacketError("base does not start at the top plane")
            record = TileRecord(packet["half"], packet["crc"], packet["text"])
        else:
            held = self.tiles.get(packet["tile"])
            if held is None:
                raise PacketError("refinement without a base")
            if held.crc != packet["crc"]:
                raise PacketError("CRC differs from the held base")
            if held.half != packet["half"]:
                raise PacketError("half-tile flag differs from the held base")
            if held.last_plane == 0 or packet["first_plane"] != held.last_plane - 1:
                raise PacketError("planes do not follow on")
            record = held.copy()
        reader = BitReader(packet["payload"])
        for index in range(subblock_count(record.half)):
            decode_subblock(reader, packet["first_plane"], packet["last_plane"],
                            record.magnitude[index], record.negative[index])
        reader.check_end()
        record.last_plane = packet["last_plane"]
        return record

    def pixels(self, tile):
        return self.tiles[tile].pixels()

    def lossless(self, tile):
        return tile in self.tiles and self.tiles[tile].lossless()


# BOUNDS

def _affine_lift(center, radius):
    """5/3 step on affine forms along axis -2 of center ([..., N, inputs + 1], constant last)."""
    def right(array, axis):
        head = np.take(array, range(1, array.shape[axis]), axis=axis)
        return np.concatenate([head, np.take(array, [-1], axis=axis)], axis=axis)

    def left(array, axis):
        tail = np.take(array, range(0, array.shape[axis] - 1), axis=axis)
        return np.concatenate([np.take(array, [0], axis=axis), tail], axis=axis)

    even_center, odd_center = center[..., 0::2, :], center[..., 1::2, :]
    even_radius, odd_radius = radius[..., 0::2], radius[..., 1::2]

    # floor(v / 2) lies in v / 2 - 1/4 +- 1/4
    high_center = odd_center - (even_center + right(even_center, -2)) / 2
    high_center[..., -1] += 0.25
    high_radius = odd_radius + (even_radius + right(even_radius, -1)) / 2 + 0.25

    # floor((v + 2) / 4) lies in v / 4 + 1/8 +- 3/8
    low_center = even_center + (left(high_center, -2) + high_center) / 4
    low_center[..., -1] += 0.125
    low_radius = even_radius + (left(high_radius, -1) + high_radius) / 4 + 0.375

    return (np.concatenate([low_center, high_center], axis=-2),
            np.concatenate([low_radius, high_radius], axis=-1))


def _affine_columns(center, radius):
    center, radius = _affine_lift(np.swapaxes(center, 0, 1), radius.T)
    return np.swapaxes(center, 0, 1), radius.T


def _affine_wavelet():
    inputs = SUBBLOCK * SUBBLOCK
    center = np.zeros((SUBBLOCK, SUBBLOCK, inputs + 1))
    center[:, :, :inputs] = np.eye(inputs).reshape(SUBBLOCK, SUBBLOCK, inputs)
    radius = np.zeros((SUBBLOCK, SUBBLOCK))

    center, radius = _affine_columns(*_affine_lift(center, radius))
    corner_center, corner_radius = _affine_columns(*_affine_lift(center[:8, :8].copy(), radius[:8, :8].copy()))
    center[:8, :8] = corner_center
    radius[:8, :8] = corner_radius
    return center, radius


def magnitude_bound():
    """Upper bound and an achieved value of |c| per component, with the symmetric extension.

    The upper bound takes Y as independent samples in 0..255 and Co and Cg in -255..255, with
    every rounding of the lifting at its worst, so it holds for every tile. The achieved value
    is the transform of real pixels that follow the signs of the worst coefficient's weights.
    """
    center, radius = _affine_wavelet()
    weights = center[..., :-1]
    constant = center[..., -1]
    positive = np.clip(weights, 0, None).sum(axis=-1)
    negative = np.clip(weights, None, 0).sum(axis=-1)
    ranges = {0: (0, 255), 1: (-255, 255), 2: (-255, 255)}
    result = {}
    for component, (minimum, maximum) in ranges.items():
        upper = positive * maximum + negative * minimum + constant + radius
        lower = positive * minimum + negative * maximum + constant - radius
        bound = np.maximum(np.abs(upper), np.abs(lower))
        row, col = np.unravel_index(np.argmax(bound), bound.shape)
        result[component] = {
            "bound": float(bound[row, col]),
            "gain": float(np.abs(weights[row, col]).sum()),
            "position": (int(row), int(col)),
            "achieved": _achieved(component, row, col),
        }
    return result


WORST_COLOURS = {
    0: ((255, 255, 255), (0, 0, 0)),
    1: ((255, 0, 0), (0, 0, 255)),
    2: ((0, 255, 0), (255, 0, 255)),
}


def worst_block(component, position=None, polarity=1):
    """16 x 16 pixels that drive one coefficient of a component towards its bound."""
    center, _ = _affine_wavelet()
    if position is None:
        position = magnitude_bound()[component]["position"]
    up = center[position][:-1].reshape(SUBBLOCK, SUBBLOCK) * polarity > 0
    high, low = (pixel_word(*colour) for colour in WORST_COLOURS[component])
    return np.where(up, high, low).astype(np.uint32)


def _achieved(component, row, col):
    return max(int(abs(subblock_coefficients(worst_block(component, (row, col), polarity))[component, row, col]))
               for polarity in (1, -1))


def main():
    names = ("Y", "Co", "Cg")
    for component, figures in magnitude_bound().items():
        row, col = figures["position"]
        print(f"{names[component]}: |c| <= {int(figures['bound'])} ({figures['bound']:.3f} at row {row} col {col}, "
              f"L1 gain {figures['gain']:.4f}), reached {figures['achieved']}")
    print(f"group bits at most {GROUP_BITS_MAX}")
    rates = shared_rates()
    print(f"fetch share: encode {rates['encode_beats_per_cycle']:.3f} beats a cycle "
          f"({rates['subblock_cycles']:.1f} cycles a sub-block), detect {rates['detect_pixels_per_cycle']:.3f} "
          f"pixels a cycle, {rates['detect_pixels_needed']:.4f} needed")
    print("latency  transform  shared sub-block  detect px  held sub-block")
    for (latency, drain), (shared, detect, held) in fetch_figures().items():
        print(f"{latency:7d}  {64 / drain:9.0f}  {shared:16.1f}  {detect:9.3f}  {held:14.1f}")
    print(f"credit bound allows 72 cycles up to latency {latency_limit(72)}, 96 up to {latency_limit(96)}, "
          f"and 96 beside a sweep up to {latency_limit(96, BURST_BEATS)}")


if __name__ == "__main__":
    main()
