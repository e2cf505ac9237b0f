import sys
import zlib

import numpy as np

import pxe_model as model

WHITE = model.pixel_word(255, 255, 255)
BLACK = model.pixel_word(0, 0, 0)


# TILES

def random_tile(seed, rows=32):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 32, size=(rows, 32), dtype=np.uint64).astype(np.uint32)


def flat_tile(word, rows=32):
    return np.full((rows, 32), word, dtype=np.uint32)


def text_tile(rows=32):
    tile = flat_tile(model.pixel_word(250, 250, 245), rows)
    ink = model.pixel_word(20, 20, 90)
    for top in range(2, rows - 6, 10):
        for left in range(1, 28, 7):
            tile[top:top + 7, left] = ink
            tile[top, left:left + 5] = ink
            tile[top + 3, left:left + 4] = ink
    tile[rows - 2, :] = model.pixel_word(200, 30, 30)
    return tile


def gradient_tile(rows=32):
    y, x = np.mgrid[0:rows, 0:32]
    return ((x * 8) << 16 | (y * 8) << 8 | (255 - x * 4 - y * 3)).astype(np.uint32)


def checker_tile(first, second, rows=32):
    y, x = np.mgrid[0:rows, 0:32]
    return np.where((x + y) % 2 == 0, first, second).astype(np.uint32)


def worst_tile(component, rows=32):
    return np.tile(model.worst_block(component), (rows // 16, 2))


def significant_row_tile():
    """Grey tile whose row 8 of Y coefficients is all +-1, so plane 0 codes a 33-bit group."""
    coefficients = np.zeros((3, 16, 16), dtype=np.int64)
    coefficients[0, :4, :4] = 128
    coefficients[0, 8, :] = [1, -1] * 8
    grey = model.wavelet_inverse(coefficients)[0]
    assert grey.min() >= 0 and grey.max() <= 255
    block = (grey * 0x01_0101).astype(np.uint32)
    assert (model.subblock_coefficients(block) == coefficients).all()
    return np.tile(block, (2, 2))


def sample_tiles():
    tiles = {
        "random": random_tile(1),
        "random_half": random_tile(2, rows=16),
        "flat": flat_tile(model.pixel_word(12, 200, 77)),
        "flat_black": flat_tile(BLACK),
        "flat_white_half": flat_tile(WHITE, rows=16),
        "text": text_tile(),
        "text_half": text_tile(rows=16),
        "gradient": gradient_tile(),
        "checker_black_white": checker_tile(BLACK, WHITE),
        "checker_red_blue": checker_tile(model.pixel_word(255, 0, 0), model.pixel_word(0, 0, 255)),
        "checker_green_magenta_half": checker_tile(model.pixel_word(0, 255, 0), model.pixel_word(255, 0, 255), 16),
        "significant_row": significant_row_tile(),
    }
    for component in range(3):
        tiles[f"worst_{component}"] = worst_tile(component)
    return tiles


def reach_lossless(pixels, base_plane, refine_planes, tile=7):
    receiver = model.Receiver()
    first, last = model.pass_planes(model.KIND_BASE, base_plane)
    packets = [model.encode_tile(pixels, tile, model.KIND_BASE, first, last)]
    next_plane = model.plane_after(last)
    while next_plane != model.NO_PLANE:
        first, last = model.pass_planes(model.KIND_REFINE, next_plane=next_plane, refine_planes=refine_planes)
        packets.append(model.encode_tile(pixels, tile, model.KIND_REFINE, first, last))
        next_plane = model.plane_after(last)
    for packet in packets:
        applied, reason = receiver.accept(packet)
        assert applied, reason
    assert receiver.lossless(tile)
    return receiver


def expected_pixels(pixels):
    return np.asarray(pixels, dtype=np.uint32) & 0xFF_FFFF


# TRANSFORM

def test_colour_round_trip_every_colour():
    green, blue = np.mgrid[0:256, 0:256]
    for red in range(256):
        words = (red << 16) | (green << 8) | blue
        y, co, cg = model.colour_forward(words)
        assert y.min() >= 0 and y.max() <= 255
        assert co.min() >= -255 and co.max() <= 255
        assert cg.min() >= -255 and cg.max() <= 255
        back_red, back_green, back_blue = model.colour_inverse((y, co, cg))
        assert (back_red == red).all() and (back_green == green).all() and (back_blue == blue).all()


def test_colour_known_value():
    y, co, cg = model.colour_forward(np.array([model.pixel_word(200, 100, 50)]))
    assert (int(y[0]), int(co[0]), int(cg[0])) == (112, 150, -25)


def test_lift_round_trip():
    rng = np.random.default_rng(3)
    for length in (16, 8):
        samples = rng.integers(-2000, 2000, size=(500, length))
        assert (model.lift_inverse(model.lift_forward(samples)) == samples).all()


def test_lift_known_value():
    samples = np.arange(16) ** 2
    low_band = [0, 4, 16, 36, 64, 100, 144, 203]
    high_band = [-1, -1, -1, -1, -1, -1, -1, 29]
    assert list(model.lift_forward(samples)) == low_band + high_band


def test_wavelet_round_trip():
    rng = np.random.default_rng(4)
    for _ in range(200):
        block = rng.integers(-255, 256, size=(3, 16, 16))
        assert (model.wavelet_inverse(model.wavelet_forward(block)) == block).all()


def test_wavelet_flat_block_is_dc_only():
    block = np.full((16, 16), 77)
    coefficients = model.wavelet_forward(block)
    assert (coefficients[:4, :4] == 77).all()
    coefficients[:4, :4] = 0
    assert not coefficients.any()


def test_magnitude_bound():
    figures = model.magnitude_bound()
    for component in range(3):
        assert figures[component]["achieved"] <= figures[component]["bound"] < 1 << model.MAGNITUDE_PLANES
    assert figures[1]["achieved"] >= 1594 and figures[2]["achieved"] >= 1594
    for name, pixels in sample_tiles().items():
        magnitude = np.abs(model.tile_coefficients(pixels))
        for component in range(3):
            assert magnitude[:, component].max() <= figures[component]["bound"], name
    assert np.abs(model.tile_coefficients(worst_tile(1))).max() >= 1594


# CODE

def test_group_worst_case_is_33_bits():
    bits, significant = model.code_group(0xFFFF, 0xA5A5, 0)
    assert len(bits) == model.GROUP_BITS_MAX == 33
    assert significant == 0xFFFF
    assert bits[:5] == [1, 1, 1, 1, 0]


def test_group_zero_flag():
    assert model.code_group(0, 0xFFFF, 0) == ([0], 0)
    bits, _ = model.code_group(0, 0, 0x0001)
    assert bits == [1] + [0] * 16


def test_group_round_trip():
    rng = np.random.default_rng(5)
    for _ in range(2000):
        plane, sign, significant = (int(value) for value in rng.integers(0, 1 << 16, size=3))
        significant &= int(rng.integers(0, 1 << 16))
        writer = model.BitWriter()
        bits, after = model.code_group(plane, sign, significant)
        writer.put(bits)
        reader = model.BitReader(writer.words())
        read_plane, read_sign, read_after = model.decode_group(reader, significant)
        assert reader.position == len(bits)
        assert (read_plane, read_after) == (plane, after)
        assert read_sign == sign & plane & ~significant & 0xFFFF


def test_no_group_exceeds_33_bits():
    worst = 0
    for name, pixels in sample_tiles().items():
        for first, last in ((10, 0), (10, 6), (5, 5), (3, 2)):
            sizes = []
            model.payload_words(pixels, first, last, sizes)
            assert max(sizes) <= model.GROUP_BITS_MAX, name
            assert len(sizes) == model.subblock_count(model.tile_is_half(pixels)) * (first - last + 1) * 48
            worst = max(worst, max(sizes))
    assert worst == model.GROUP_BITS_MAX


def test_buffer_word_layout():
    coefficients = np.zeros((3, 16, 16), dtype=np.int64)
    coefficients[2, 5, 9] = -0b10010000101
    coefficients[0, 5, 0] = 4
    words = model.buffer_words(coefficients, first_plane=7, last_plane=2)
    assert sorted(words) == sorted(16 * row + slot for row in range(16) for slot in (7, 6, 5, 4, 3, 2, 11, 12))
    bit = 1 << (16 * 2 + 9)
    assert words[16 * 5 + 7] == bit
    assert words[16 * 5 + 2] == bit | 1
    assert words[16 * 5 + 6] == 0 and words[16 * 5 + 3] == 0
    assert words[16 * 5 + 11] == bit
    assert words[16 * 5 + 12] == bit
    assert words[16 * 4 + 12] == 0


def test_payload_is_msb_first_and_padded():
    assert model.payload_words(flat_tile(BLACK), 10, 10) == [0] * 6

    # Y low band of 255, rows 0..3 code as 1 10 10 10 10 then twelve zeros, Co and Cg as 0 0
    assert model.payload_words(flat_tile(WHITE), 7, 7) == [0xD500_01AA, 0x0003_5400, 0x06A8_0000, 0] * 4

    sizes = []
    words = model.payload_words(text_tile(), 10, 6, sizes)
    spare = 32 * len(words) - sum(sizes)
    assert 0 < spare < 32
    assert words[-1] & ((1 << spare) - 1) == 0


def test_packet_fields():
    pixels = text_tile(rows=16)
    words = model.encode_tile(pixels, 0x9AB, model.KIND_REFINE, 5, 4, text=0, error=True)
    assert words[0] == 0xA000_0000 | 1 << 26 | 1 << 24 | 5 << 20 | 4 << 16 | 0x9AB
    assert model.encode_tile(text_tile(), 0x123, model.KIND_BASE, 10, 7, text=1)[0] == 0xA2A7_0123
    assert words[-2] == model.signature(pixels)
    assert words[-1] == 0x5001_0000 | (len(words) - 3)
    assert model.status_word(0, aborted=True) == model.ABORTED_CLOSE


def test_pass_planes():
    assert model.pass_planes(model.KIND_BASE, 6) == (10, 6)
    assert model.pass_planes(model.KIND_REFINE, next_plane=5, refine_planes=2) == (5, 4)
    assert model.pass_planes(model.KIND_REFINE, next_plane=0, refine_planes=2) == (0, 0)
    assert model.plane_after(0) == model.NO_PLANE and model.plane_after(6) == 5


# LOSSLESS

def test_every_tile_reaches_lossless():
    for name, pixels in sample_tiles().items():
        for base_plane, refine_planes in ((6, 1), (10, 2), (0, 1), (3, 2)):
            receiver = reach_lossless(pixels, base_plane, refine_planes)
            assert (receiver.pixels(7) == expected_pixels(pixels)).all(), (name, base_plane, refine_planes)


def test_random_tiles_reach_lossless():
    for seed in range(10, 16):
        pixels = random_tile(seed, rows=16 if seed % 3 == 0 else 32)
        receiver = reach_lossless(pixels, 6, 1)
        assert (receiver.pixels(7) == expected_pixels(pixels)).all(), seed


def test_base_alone_is_not_lossless_for_noise():
    pixels = random_tile(20)
    receiver = model.Receiver()
    assert receiver.accept(model.encode_tile(pixels, 1, model.KIND_BASE, 10, 6))[0]
    assert not receiver.lossless(1)
    assert not (receiver.pixels(1) == expected_pixels(pixels)).all()


def test_half_tile():
    pixels = gradient_tile(rows=16)
    words = model.encode_tile(pixels, 3, model.KIND_BASE, 10, 6)
    assert (words[0] >> 26) & 1 == 1
    assert len(model.pass_beats(pixels)) == 128
    receiver = reach_lossless(pixels, 6, 1, tile=3)
    assert receiver.pixels(3).shape == (16, 32)
    assert (receiver.pixels(3) == expected_pixels(pixels)).all()


# RECEIVER

def test_receiver_drops_bad_packets():
    pixels = random_tile(30)
    base = model.encode_tile(pixels, 4, model.KIND_BASE, 10, 6)
    refine = model.encode_tile(pixels, 4, model.KIND_REFINE, 5, 5)
    bad_packets = {
        "header mark": [base[0] ^ 0x1000_0000] + base[1:],
        "header reserved bit": [base[0] | 1 << 27] + base[1:],
        "status mark": base[:-1] + [base[-1] ^ 0x3000_0000],
        "count": base[:-1] + [base[-1] + 1],
        "missing word": base[:5] + base[6:],
        "extra payload word": base[:-2] + [0] + base[-2:],
        "error": base[:-1] + [base[-1] | 1 << 16],
        "aborted": base[:-1] + [base[-1] | 1 << 17],
        "aborted close": [model.ABORTED_CLOSE],
        "short": base[-2:],
        "base not at top": model.encode_tile(pixels, 4, model.KIND_BASE, 9, 6),
        "truncated payload": base[:3] + [base[-2], model.status_word(2)],
    }
    padded = model.encode_tile(flat_tile(WHITE), 4, model.KIND_BASE, 7, 7)
    padded[1] |= 1
    bad_packets["padding"] = padded
    for name, words in bad_packets.items():
        receiver = model.Receiver()
        applied, _ = receiver.accept(words)
        assert not applied, name
        assert 4 not in receiver.tiles, name
        assert not receiver.accept(refine)[0], name


def test_receiver_drops_refinement_with_other_crc():
    before = text_tile()
    after = before.copy()
    after[20, 20] = model.pixel_word(1, 2, 3)
    receiver = model.Receiver()
    assert receiver.accept(model.encode_tile(before, 9, model.KIND_BASE, 10, 6))[0]
    held = receiver.tiles[9]
    applied, reason = receiver.accept(model.encode_tile(after, 9, model.KIND_REFINE, 5, 5))
    assert not applied and "CRC" in reason
    assert receiver.tiles[9] is held and held.last_plane == 6
    assert receiver.accept(model.encode_tile(after, 9, model.KIND_BASE, 10, 6))[0]
    for plane in range(5, -1, -1):
        assert receiver.accept(model.encode_tile(after, 9, model.KIND_REFINE, plane, plane))[0]
    assert (receiver.pixels(9) == expected_pixels(after)).all()


def test_receiver_drops_refinements_out_of_order():
    pixels = gradient_tile()
    receiver = model.Receiver()
    assert not receiver.accept(model.encode_tile(pixels, 2, model.KIND_REFINE, 5, 5))[0]
    assert receiver.accept(model.encode_tile(pixels, 2, model.KIND_BASE, 10, 6))[0]
    assert not receiver.accept(model.encode_tile(pixels, 2, model.KIND_REFINE, 4, 4))[0]
    assert not receiver.accept(model.encode_tile(pixels[:16], 2, model.KIND_REFINE, 5, 5))[0]
    assert receiver.accept(model.encode_tile(pixels, 2, model.KIND_REFINE, 5, 4))[0]
    assert not receiver.accept(model.encode_tile(pixels, 2, model.KIND_REFINE, 5, 5))[0]
    assert receiver.tiles[2].last_plane == 4

    # an empty tile codes only zero flags, so only the plane rule can drop these
    pixels = flat_tile(BLACK)
    assert receiver.accept(model.encode_tile(pixels, 3, model.KIND_BASE, 10, 6))[0]
    assert not receiver.accept(model.encode_tile(pixels, 3, model.KIND_REFINE, 4, 4))[0]
    assert receiver.accept(model.encode_tile(pixels, 3, model.KIND_REFINE, 5, 5))[0]
    assert not receiver.accept(model.encode_tile(pixels, 3, model.KIND_REFINE, 5, 5))[0]
    assert receiver.tiles[3].last_plane == 5


def test_receiver_stream_framing():
    pixels = text_tile()
    receiver = model.Receiver()
    first = model.encode_tile(pixels, 0, model.KIND_BASE, 10, 6)
    second = model.encode_tile(pixels, 1, model.KIND_BASE, 10, 6)
    results = []
    for word in first[:4]:
        results.append(receiver.feed(word, False))
    results.append(receiver.feed(model.ABORTED_CLOSE, True))
    for index, word in enumerate(second):
        results.append(receiver.feed(word, index == len(second) - 1))
    decided = [result for result in results if result is not None]
    assert [applied for applied, _ in decided] == [False, True]
    assert list(receiver.tiles) == [1]


# SIGNATURE AND CLASSIFIER

def crc32_bitwise(data):
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB8_8320 if crc & 1 else 0)
    return crc ^ 0xFFFF_FFFF


def test_signature_order_and_bytes():
    pixels = random_tile(40)
    data = bytearray()
    for index in range(4):
        top, left = 16 * (index >> 1), 16 * (index & 1)
        for row in range(16):
            for col in range(16):
                red, green, blue = model.pixel_rgb(int(pixels[top + row, left + col]))
                data += bytes((blue, green, red))
    assert model.signature(pixels) == crc32_bitwise(data) == zlib.crc32(bytes(data))
    assert model.signature(pixels) == model.signature(pixels ^ np.uint32(0xFF00_0000))
    swapped = pixels.copy()
    swapped[:16, :16], swapped[:16, 16:] = pixels[:16, 16:], pixels[:16, :16]
    assert model.signature(swapped) != model.signature(pixels)
    raster = bytearray()
    for word in pixels.reshape(-1):
        red, green, blue = model.pixel_rgb(int(word))
        raster += bytes((blue, green, red))
    assert model.signature(pixels) != zlib.crc32(bytes(raster))


def test_beats_and_bursts():
    pixels = gradient_tile()
    beats = model.pass_beats(pixels)
    assert len(beats) == 256
    assert beats[0] & 0xFFFF_FFFF == pixels[0, 0]
    assert beats[0] >> 96 == pixels[0, 3]
    assert beats[4] & 0xFFFF_FFFF == pixels[1, 0]
    assert beats[64] & 0xFFFF_FFFF == pixels[0, 16]
    assert beats[128] & 0xFFFF_FFFF == pixels[16, 0]
    assert model.beat_pixels(beats[5]) == [int(word) for word in pixels[1, 4:8]]
    addresses = model.burst_addresses(0x1000, 7680, 2, 3, half=False)
    assert len(addresses) == 64
    assert addresses[0] == 0x1000 + 64 * 7680 + 96 * 4
    assert addresses[17] == 0x1000 + 65 * 7680 + 112 * 4
    assert addresses[32] == 0x1000 + 80 * 7680 + 96 * 4
    assert len(model.burst_addresses(0, 256, 1, 0, half=True)) == 32


def test_frame_geometry():
    frame = np.arange(64 * 48, dtype=np.uint32).reshape(48, 64)
    tiles = list(model.frame_tiles(frame, 2, 48))
    assert [(tile, half) for tile, _, _, half, _ in tiles] == [(0, False), (1, False), (2, True), (3, True)]
    assert tiles[3][4][0, 0] == frame[32, 32]
    assert model.tiles_high(1200) == 38 and model.is_half_row(37, 1200)
    assert not model.is_half_row(0, 32)


def test_classifier():
    assert model.classify(flat_tile(WHITE)) == (1, 0, 0)
    assert model.classify(checker_tile(BLACK, WHITE)) == (2, 960, 1)
    assert model.classify(checker_tile(BLACK, WHITE, rows=16)) == (2, 480, 1)
    split = flat_tile(BLACK)
    split[:, 16:] = WHITE
    assert model.classify(split) == (2, 0, 0)
    split[:, 15] = WHITE
    assert model.classify(split) == (2, 32, 1)
    assert model.classify(split ^ np.uint32(0x5A00_0000)) == (2, 32, 1)
    assert model.classify(random_tile(50))[0] == 16
    assert model.classify(gradient_tile())[2] == 0
    assert model.classify(text_tile())[2] == 1
    assert model.classify(split, min_edges=33)[2] == 0
    assert model.classify(split, max_colours=1)[2] == 0
    eight = flat_tile(BLACK)
    for index in range(7):
        eight[0, 2 * index] = model.pixel_word(index + 1, 0, 0)
    assert model.classify(eight) == (8, 13, 0)
    eight[1, :] = eight[0, :]
    assert model.classify(eight) == (8, 26, 1)
    eight[2, 0] = WHITE
    assert model.classify(eight) == (9, 27, 0)


# GOVERNOR

def test_charge():
    assert model.charge(100) == 100
    assert model.charge(100, word_written=True) == 96
    assert model.charge(2, word_written=True) == 0
    assert model.charge(0, word_written=True) == 0
    assert model.charge(100, budget=700, word_written=True) == 696
    assert model.charge(100, budget=4, word_written=True) == 0
    try:
        model.charge(0x1_0000)
    except ValueError:
        pass
    else:
        raise AssertionError("a credit of 17 bits was taken")


def test_eligible_slots_by_revision():
    low, high = model.LOW_WATERMARK, model.HIGH_WATERMARK
    table = {
        0: ({"base"}, {"base", "text"}),
        low - 1: ({"base"}, {"base", "text"}),
        low: ({"base", "text"}, {"base", "text"}),
        high - 1: ({"base", "text"}, {"base", "text"}),
        high: ({"base", "text", "picture"}, {"base", "text", "picture"}),
        model.CREDIT_MAX: ({"base", "text", "picture"}, {"base", "text", "picture"}),
    }
    for credit, (a0, a1) in table.items():
        assert model.eligible_slots(credit, revision="A0") == a0, credit
        assert model.eligible_slots(credit, revision="A1") == a1, credit
    assert model.eligible_slots(0, 0, 1, revision="A0") == {"base", "text"}
    assert model.eligible_slots(0, 1, 0, revision="A0") == {"base", "text", "picture"}


def test_b0_keeps_the_a1_governor():
    for credit in (0, 1, model.LOW_WATERMARK - 1, model.LOW_WATERMARK, model.HIGH_WATERMARK - 1,
                   model.HIGH_WATERMARK, model.CREDIT_MAX):
        assert model.eligible_slots(credit, revision="B0") == model.eligible_slots(credit, revision="A1"), credit
    assert model.pick({"text", "picture"}, 0, revision="B0") == "text"
    assert model.pick({"picture"}, 1023, revision="B0") is None


def test_pick_priority():
    every = {"base", "text", "picture"}
    assert model.pick(every, 0, revision="A0") == "base"
    assert model.pick({"text", "picture"}, 0, revision="A0") is None
    assert model.pick({"text", "picture"}, 0, revision="A1") == "text"
    assert model.pick({"picture"}, 0, revision="A1") is None
    assert model.pick({"picture"}, 1023, revision="A1") is None
    assert model.pick({"picture"}, 1024, revision="A1") == "picture"
    assert model.pick({"text", "picture"}, 1024, revision="A0") == "text"
    assert model.pick(set(), model.CREDIT_MAX, revision="A1") is None


def test_revision_names():
    for call in (lambda: model.eligible_slots(0, revision="A2"), lambda: model.StarvedStatus("a1"),
                 lambda: model.starving_events([0], [0], revision="B1"), lambda: model.sweep_addresses(8, "b0"),
                 lambda: model.refill_picks({}, [], revision="A2"), lambda: model.register_fields("STATUS", "B1")):
        try:
            call()
        except ValueError:
            pass
        else:
            raise AssertionError("an unknown revision was taken")


# BUDGET-STARVED STATUS

def run_status(cycles, budgets, words=(), clears=(), revision="A1", credit=0, status=None):
    """Credit register and STATUS.budget_starved over some core cycles. budgets maps a cycle to the budget of its
    event, words and clears hold the cycles of a written word and of a write of 1 to bit 3."""
    status = status or model.StarvedStatus(revision)
    credits = []
    bits = []
    for cycle in range(cycles):
        credits.append(credit)
        event = cycle in budgets
        bits.append(status.step(event, credit, cycle in clears))
        credit = model.charge(credit, budgets.get(cycle), cycle in words)
    return credits, bits, status


def test_starved_a0_reads_zero():
    credits, bits, _ = run_status(200, {10: 0, 60: 0, 110: 0, 160: 0}, revision="A0")
    assert not any(bits)
    assert model.starving_events(credits, [10, 60, 110, 160], revision="A0") == []


def test_starved_set_after_an_interval_at_zero():
    _, bits, _ = run_status(120, {10: 0, 60: 0})
    assert not any(bits[:60])
    assert all(bits[60:])


def test_starved_first_event_after_reset_is_no_interval():
    _, bits, status = run_status(50, {40: 0})
    assert not any(bits)
    status.core_reset()
    _, bits, _ = run_status(80, {30: 0, 70: 5}, status=status)
    assert not any(bits[:70]) and bits[70]


def test_starved_credit_in_the_interval():
    # the credit stays 16 bytes, or is nonzero in one cycle only after words in the event's cycle and the next
    _, bits, _ = run_status(120, {10: 16, 60: 0})
    assert not any(bits)
    credits, bits, _ = run_status(120, {10: 8, 60: 0}, words={10, 11})
    assert credits[11] == 4 and credits[12] == 0 and sum(1 for credit in credits[11:61] if credit) == 1
    assert not any(bits)

    # a word in the event's cycle is charged to the new budget, so a budget of 4 leaves no credit at all
    credits, bits, _ = run_status(120, {10: 4, 60: 0}, words={10})
    assert credits[11] == 0
    assert bits[60]


def test_starved_event_cycle_holds_the_old_credit():
    # the budget of 40 loads after its event's cycle, so it closes an interval at zero and opens one with credit
    credits, bits, _ = run_status(120, {10: 0, 60: 40, 100: 0}, clears={80})
    assert credits[60] == 0 and credits[61] == 40
    assert bits[60] and not any(bits[80:])


def test_starved_clear():
    # a write of 1 clears, a write without bit 3 does not, and a set in the cycle of a clear is kept
    _, bits, _ = run_status(200, {10: 0, 60: 0, 150: 0}, clears={80, 150})
    assert bits[60] and all(bits[60:80]) and not any(bits[80:150])
    assert all(bits[150:])
    status = model.StarvedStatus("A1")
    _, bits, _ = run_status(100, {10: 0, 60: 0}, status=status)
    assert status.step(False, 0, clear=False) and not status.step(False, 0, clear=True)


def test_starved_core_reset_and_network_reset():
    _, bits, status = run_status(100, {10: 0, 60: 0})
    assert bits[-1]
    status.core_reset()
    assert not status.value and not status.step(False, 0)

    # A network reset makes no event and leaves the interval running, so the next budget sets the bit
    _, bits, status = run_status(100, {10: 0})
    _, bits, _ = run_status(100, {90: 0}, status=status)
    assert not any(bits[:90]) and bits[90]


def test_starved_b0_as_a1():
    budgets = {10: 0, 60: 0, 110: 40, 160: 0}
    a1 = run_status(200, budgets, clears={80}, revision="A1")
    b0 = run_status(200, budgets, clears={80}, revision="B0")
    assert a1[:2] == b0[:2] and any(b0[1])
    assert model.starving_events(a1[0], sorted(budgets), revision="B0") == [60, 110]


def test_starved_matches_the_rule():
    rng = np.random.default_rng(60)
    for trial in range(300):
        cycles = int(rng.integers(40, 400))
        gaps = rng.integers(3, 60, size=cycles)
        events = list(np.cumsum(gaps)[np.cumsum(gaps) < cycles])
        choices = (0, 0, 0, 4, 8, 16, 300)
        budgets = {int(cycle): int(rng.choice(choices)) for cycle in events}
        words = {cycle for cycle in range(cycles) if rng.random() < 0.4}
        # a clear in every cycle leaves the bit high exactly after the cycles that set it
        credits, bits, _ = run_status(cycles, budgets, words, clears=set(range(cycles)))
        sets = [cycle for cycle in range(cycles) if bits[cycle]]
        expected = model.starving_events(credits, sorted(budgets), revision="A1")
        assert sets == expected, (trial, sets, expected)


# REGISTER FIELDS

def test_register_fields_by_revision():
    assert model.register_fields("CONTROL", "A1") == {"enable": 0, "refresh": 1}
    assert model.register_fields("CONTROL", "B0") == {"enable": 0, "refresh": 1, "detect_hold": 2}
    assert model.register_fields("STATUS", "A0")["stream_aborted"] == 4
    assert "stream_aborted" not in model.register_fields("STATUS", "B0")
    assert model.register_fields("STATUS", "B0")["budget_starved"] == 3


def test_register_reads():
    reset = {"init_busy": 1, "credit_empty": 1}
    for revision in model.REVISIONS:
        assert model.register_read("STATUS", reset, revision) == 0x5, revision
        assert model.register_read("CONTROL", {"enable": 1, "refresh": 1}, revision) == 0x1, revision
    assert model.register_read("CONTROL", {"enable": 1, "detect_hold": 1}, "B0") == 0x5
    assert model.register_read("CONTROL", {"detect_hold": 1}, "B0") == 0x4
    assert model.register_read("STATUS", {"budget_starved": 1}, "A0") == 0
    assert model.register_read("STATUS", {"budget_starved": 1}, "A1") == 0x8
    assert model.register_read("STATUS", {"budget_starved": 1, "axi_error": 1}, "B0") == 0xA
    assert model.register_read("STATUS", {"stream_aborted": 1}, "A1") == 0
    for register, values, revision in (("CONTROL", {"detect_hold": 1}, "A1"),
                                       ("STATUS", {"stream_aborted": 0}, "B0"), ("CODING", {}, "B0")):
        try:
            model.register_read(register, values, revision)
        except ValueError:
            pass
        else:
            raise AssertionError(f"{register} of {revision} took {values}")


# FETCH ARBITRATION

FETCH_CYCLES = 12000


def fetch_misses(rule, latencies=(6, 30, 64)):
    """Targets of the B0 fetch that a rule misses in the port model, as text."""
    needed = model.FRAME_PIXELS / model.FRAME_CYCLES
    misses = []
    for drain in (1.0, 64 / 72, 64 / 96):
        figures = model.simulate_fetch(FETCH_CYCLES, rule, drain=drain)
        cycles = model.SUBBLOCK_BEATS / figures["encode_beats_per_cycle"]
        if cycles > 96.05:
            misses.append(f"{cycles:.1f} cycles a sub-block with the transform at {64 / drain:.0f}")
    for latency in latencies:
        for drain in (1.0, 64 / 105):
            detect = model.simulate_fetch(FETCH_CYCLES, rule, latency, drain)["detect_pixels_per_cycle"]
            if detect < needed:
                misses.append(f"{detect:.3f} pixels a cycle at latency {latency}")
    alone = model.simulate_fetch(FETCH_CYCLES, rule, encode=False)["detect_pixels_per_cycle"]
    if alone != 4.0:
        misses.append(f"{alone:.3f} pixels a cycle with no encode work")
    return misses


def test_shared_rates():
    rates = model.shared_rates()
    assert rates["encode_beats_per_cycle"] == 11 / 16
    assert rates["detect_pixels_per_cycle"] == 1.25
    assert abs(rates["subblock_cycles"] - 93.09) < 0.01 and rates["subblock_cycles"] < 96
    assert 1.1718 < rates["detect_pixels_needed"] < 1.172 < rates["detect_pixels_per_cycle"]
    assert model.FRAME_CYCLES <= 118_000_000 / 60 and model.FRAME_PIXELS == 2_304_000
    assert model.shared_rates(model.A0_FETCH)["subblock_cycles"] == 64
    assert abs(model.shared_rates(model.B0_DRAFT_FETCH)["subblock_cycles"] - 64 / 0.7) < 1e-9


def test_a0_fetch_gives_encode_one_beat_in_four():
    figures = model.simulate_fetch(FETCH_CYCLES, model.A0_FETCH)
    assert abs(figures["encode_beats_per_cycle"] - 0.25) < 0.002
    assert abs(figures["detect_pixels_per_cycle"] - 3.0) < 0.01


def test_b0_fetch_meets_its_targets():
    assert fetch_misses(model.B0_FETCH) == []
    figures = model.simulate_fetch(FETCH_CYCLES)
    assert abs(figures["encode_beats_per_cycle"] - 11 / 16) < 0.002
    assert abs(figures["detect_pixels_per_cycle"] - 1.25) < 0.005


def test_b0_detect_floor_at_every_latency():
    for latency in (6, 30, 64):
        for drain in (1.0, 64 / 72, 64 / 96, 64 / 105):
            detect = model.simulate_fetch(FETCH_CYCLES, latency=latency, drain=drain)["detect_pixels_per_cycle"]
            assert detect >= 1.25 - 0.005, (latency, drain, detect)


def test_fetch_check_fails_on_other_rules():
    assert any("sub-block" in miss for miss in fetch_misses(model.A0_FETCH))
    wide = model.FetchRule(3, 10, 4, "issues", 0, None)
    assert any("sub-block" in miss for miss in fetch_misses(wide, latencies=()))
    issues = fetch_misses(model.FetchRule(3, 10, 1, "issues", 0, None))
    assert issues and all("latency" in miss for miss in issues), issues
    starved = fetch_misses(model.FetchRule(2, 10, 1), latencies=(6,))
    assert starved and all("pixels" in miss for miss in starved), starved


def test_fetch_credit_bound_at_long_latency():
    for latency in (30, 64):
        encode = model.simulate_fetch(FETCH_CYCLES, latency=latency)["encode_beats_per_cycle"]
        assert 0.9 * model.credit_bound(latency) < encode <= model.credit_bound(latency), latency


def subblock_cycles(latency, detect=True):
    figures = model.simulate_fetch(FETCH_CYCLES, latency=latency, detect=detect)
    return model.SUBBLOCK_BEATS / figures["encode_beats_per_cycle"]


def test_latency_limits():
    # the credit bound alone, reached by encode with the sweep held
    assert model.latency_limit(72) == 14 and model.latency_limit(96) == 20
    for target in (72, 96):
        limit = model.latency_limit(target)
        assert model.credit_bound(limit) == model.SUBBLOCK_BEATS / target
        assert abs(subblock_cycles(limit, detect=False) - target) < 0.05, target
        assert subblock_cycles(limit + 1, detect=False) > target + 1, target

    # beside a sweep about one detect burst waits ahead of each encode burst
    limit = model.latency_limit(96, model.BURST_BEATS)
    assert limit == 16
    assert abs(subblock_cycles(limit) - 64 / (11 / 16)) < 0.1
    assert subblock_cycles(limit + 1) > 96.05


def issued(wants, rule=model.B0_FETCH, latency=model.MEMORY_LATENCY):
    return [(cycle, kind[0]) for cycle, kind in enumerate(model.issue_sequence(wants, rule, latency)) if kind]


def rtl_rule_misses(rule):
    """Issue sequences of B0's DETECT SHARE and BURST ISSUE logic that a rule does not give, by name."""
    misses = []
    due = [(cycle, "d") for cycle in (13, 26, 39, 52, 64, 77, 90, 103, 116, 128)]

    # a waiting pass lets only due detect bursts go, 5 beats in 16 cycles from an empty account
    if issued([(False, True, 16, 0, True)] * 130, rule) != due:
        misses.append("waiting pass")

    # credits not yet returned count as encode work
    if issued([(False, True, 12, 0)] * 130, rule) != due:
        misses.append("credits out")

    # spare detect bursts need 12 beats in the FIFO and go only while no detect burst is outstanding
    if issued([(False, True, 16, 11, True)] * 40, rule) != due[:3]:
        misses.append("spare below 12 beats")
    spare = [(cycle, "d") for cycle in (0, 10, 20, 30)]
    if issued([(False, True, 16, 12, True)] * 40, rule) != spare:
        misses.append("spare at 12 beats")

    # with no encode work detect takes every free slot
    if issued([(False, True, 16, 0)] * 12, rule) != [(cycle, "d") for cycle in range(0, 12, 2)]:
        misses.append("no encode work")

    # a due burst goes ahead of a ready encode burst
    detect = [cycle for cycle, kind in issued([(True, True, 16)] * 60, rule) if kind == "d"]
    if detect != [14, 26, 40, 52]:
        misses.append("due ahead of encode")

    # the account earns during a hold and saturates at 127, just under two bursts
    arbiter = model.FetchArbiter(rule)
    for _ in range(40):
        arbiter.step(False, False, 16, 0, True)
    held = arbiter.earned
    after = [arbiter.step(True, True, 16)[0] for _ in range(20)]
    if held != 127 or [cycle for cycle, kind in enumerate(after) if kind == "detect"] != [0, 2, 14]:
        misses.append("account limit")
    return misses


def test_b0_fetch_is_the_rtl_rule():
    assert rtl_rule_misses(model.B0_FETCH) == []
    assert model.FetchRule() == model.B0_FETCH


def test_rtl_rule_check_fails_on_other_rules():
    assert len(rtl_rule_misses(model.B0_DRAFT_FETCH)) >= 5
    assert rtl_rule_misses(model.FetchRule(account_limit=None)) == ["account limit"]
    assert "spare at 12 beats" in rtl_rule_misses(model.FetchRule(detect_cap=2))
    assert "spare below 12 beats" in rtl_rule_misses(model.FetchRule(spare_fill=11))
    assert "waiting pass" in rtl_rule_misses(model.FetchRule(detect_share=4))


def test_issue_rules():
    # encode first with room, no encode issue without room for four beats, one issue every other cycle
    sequence = model.issue_sequence([(True, False, 16)] * 6 + [(True, False, 3)] * 6)
    assert sequence == ["encode", None] * 3 + [None] * 6
    sequence = model.issue_sequence([(True, True, 16)] * 4)
    assert sequence == ["encode", None, "encode", None]

    # while an encode pass waits for room with an empty FIFO, only due detect bursts go
    sequence = model.issue_sequence([(True, True, 0)] * 40)
    assert [cycle for cycle, kind in enumerate(sequence) if kind] == [13, 26, 39]
    assert all(kind in (None, "detect") for kind in sequence)

    # due detect bursts go past the spare cap
    arbiter = model.FetchArbiter(latency=64)
    most = 0
    for _ in range(400):
        arbiter.step(True, True, 0)
        most = max(most, arbiter.outstanding("detect"))
    assert most > model.DETECT_CAP

    # the sweep alone fills the 16 burst slots at a long latency and never goes beyond them
    arbiter = model.FetchArbiter(latency=80)
    most = 0
    for _ in range(200):
        arbiter.step(False, True, 16)
        most = max(most, arbiter.outstanding())
    assert most == model.BURSTS_OUTSTANDING

    # the window form gives detect exactly its turns in every ten issues while both want
    rule = model.FetchRule(3, 10, model.BURSTS_OUTSTANDING, "issues", 0, None)
    assert [rule.detect_turn(position) for position in range(10)].count(True) == 3
    kinds = [kind for kind in model.issue_sequence([(True, True, 16)] * 80, rule) if kind]
    assert all(kinds[start:start + 10].count("detect") == 3 for start in range(0, len(kinds) - 9))
    try:
        model.FetchArbiter(model.FetchRule(basis="beats"))
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown share basis was taken")


# SLOT REFILL

def entry(pending=0, sent=1, in_flight=0, text=1, next_plane=5, stamp=0):
    return {"pending": pending, "sent": sent, "in_flight": in_flight, "text": text, "next_plane": next_plane,
            "stamp": stamp}


def test_bank_candidates():
    interval = 100
    entries = {
        3: entry(stamp=90),
        700: entry(stamp=80, next_plane=4),
        701: entry(stamp=80, next_plane=3),
        702: entry(stamp=80, next_plane=3),
        703: entry(stamp=50, in_flight=1),
        704: entry(stamp=10, next_plane=model.NO_PLANE),
        1100: entry(stamp=90, text=0),
        1200: entry(pending=1, sent=0, stamp=0, next_plane=0),
        1201: entry(pending=1, sent=1, stamp=0, next_plane=9),
        2300: entry(stamp=0),
    }
    best = model.bank_candidates(entries, interval, tile_count=2280)
    text_tiles = [candidate and candidate["tile"] for candidate in best["text"]]
    assert text_tiles == [3, 701, None, None, None]
    assert best["text"][1] == {"tile": 701, "next_plane": 3, "age": 20}
    assert [candidate and candidate["tile"] for candidate in best["picture"]] == [None, None, 1100, None, None]
    assert best["base"][2]["tile"] == 1200
    assert model.bank_candidates(entries, interval, tile_count=1101)["base"] == [None] * model.BANKS

    # every age at or beyond the clamp ranks the same, so the plane and then the tile decide
    old = {5: entry(stamp=0, next_plane=2), 6: entry(stamp=1000, next_plane=1), 7: entry(stamp=2000)}
    assert model.bank_candidates(old, 40_000, 8)["text"][0] == {"tile": 6, "next_plane": 1, "age": model.AGE_LIMIT}
    old[8] = entry(stamp=1000, next_plane=1)
    assert model.bank_candidates(old, 40_000, 9)["text"][0]["tile"] == 6
    assert model.age_key(3, 5) == model.AGE_LIMIT and model.age_key(5, 3) == 2


def test_refill_picks():
    candidates = {
        "base": [{"tile": 4, "next_plane": 9, "age": 7}, None, {"tile": 1030, "next_plane": 0, "age": 7},
                 {"tile": 1540, "next_plane": 0, "age": 9}, None],
        "text": [{"tile": 8, "next_plane": 4, "age": 3}, {"tile": 520, "next_plane": 2, "age": 3},
                 {"tile": 1025, "next_plane": 2, "age": 3}, None, {"tile": 2100, "next_plane": 0, "age": 1}],
        "picture": [None] * model.BANKS,
    }
    picks = ["base", "text", "base", "text", "text", "base", "picture", "text", "base", "text"]
    assert model.refill_picks(candidates, picks, "B0") == [1540, 520, 4, 1025, 8, 1030, None, 2100, None, None]
    for revision in ("A0", "A1"):
        assert model.refill_picks(candidates, picks, revision) == [1540, 520] + [None] * 8, revision


def test_refill_follows_the_scan():
    entries = {tile: entry(stamp=tile % 7, next_plane=tile % 5) for tile in range(0, 2280, 37)}
    best = model.bank_candidates(entries, 50, 2280)
    ranked = sorted((tile for tile in entries),
                    key=lambda tile: (-(50 - entries[tile]["stamp"]), entries[tile]["next_plane"], tile))
    per_bank = {}
    for tile in ranked:
        per_bank.setdefault(tile // model.BANK_ENTRIES, tile)
    expected = sorted(per_bank.values(), key=ranked.index)
    assert model.refill_picks(best, ["text"] * 6, "B0") == expected + [None]


def test_sweep_addresses():
    assert model.sweep_addresses(8, "B0") == 8
    assert model.sweep_addresses(2280, "B0") == 512
    assert model.sweep_addresses(511, "B0") == 511
    assert model.sweep_addresses(8, "A1") == 512 and model.sweep_addresses(8, "A0") == 512


def test_scan_banks():
    assert model.scan_banks(0, 32) == [0] and model.scan_banks(31, 32) == [0] and model.scan_banks(32, 32) == []
    assert model.scan_banks(0, 2280) == [0, 1, 2, 3, 4]
    assert model.scan_banks(231, 2280) == [0, 1, 2, 3, 4] and model.scan_banks(232, 2280) == [0, 1, 2, 3]
    assert model.scan_banks(511, 2280) == [0, 1, 2, 3]
    assert model.scan_banks(40, 32, "B0") == [0, 1, 2, 3, 4]
    swept = {(bank, address) for address in range(model.sweep_addresses(600, "C0"))
             for bank in model.scan_banks(address, 600)}
    assert swept == {(tile // model.BANK_ENTRIES, tile % model.BANK_ENTRIES) for tile in range(600)}


def test_decision_writes():
    sent = entry(stamp=0)
    pending = dict(sent, pending=True)
    assert not model.decision_writes(sent, changed=False, text=sent["text"])
    assert model.decision_writes(sent, changed=True, text=sent["text"])
    assert not model.decision_writes(pending, changed=True, text=pending["text"])
    assert model.decision_writes(pending, changed=True, text=not pending["text"])
    assert model.decision_writes(sent, changed=False, text=not sent["text"])
    assert model.decision_writes(sent, changed=False, text=sent["text"], revision="B0")


def test_sweep_demand():
    demand = model.SweepDemand(32)
    assert demand.step(sweep_started=True) is False
    assert demand.step() is False
    assert demand.step(entry_written=True) is True
    assert demand.step(sweep_started=True, entry_written=True) is True
    assert demand.step(sweep_started=True) is False
    assert demand.step(tile_count=32) is False and demand.step(tile_count=64) is True
    demand.step(sweep_started=True)
    for _ in range(model.SWEEP_INTERVALS - 1):
        assert demand.step(interval_advanced=True) is False
    assert demand.step(interval_advanced=True) is True
    # the clamp keeps every age below the wrap: a stamp is read at least once in 4,096 intervals plus a sweep
    assert model.AGE_LIMIT + model.SWEEP_INTERVALS < 1 << 16



# REVISION D0

def refused(call):
    try:
        call()
    except ValueError:
        return True
    return False


def test_state_banks_by_revision():
    for revision in ("A0", "A1", "B0", "C0"):
        layout = model.geometry(revision)
        assert (layout.banks, layout.bank_entries, layout.interleaved) == (5, 512, False), revision
        assert (layout.width_limit, layout.height_limit, layout.width_bits) == (60, 1200, 6), revision
    layout = model.geometry("D0")
    assert (layout.banks, layout.bank_entries, layout.interleaved) == (4, 1024, True)
    assert (layout.width_limit, layout.height_limit, layout.width_bits) == (80, 1600, 7)
    assert refused(lambda: model.geometry("D1"))


def test_d0_bank_mapping():
    places = {0: (0, 0), 1: (1, 0), 3: (3, 0), 4: (0, 1), 959: (3, 239), 3999: (3, 999), 4095: (3, 1023)}
    for tile, place in places.items():
        assert model.bank_address(tile, "D0") == place, tile
        assert model.tile_of(*place, "D0") == tile, tile
    for tile in range(4096):
        assert model.bank_address(tile, "D0") == (tile & 3, tile >> 2), tile
        assert model.tile_of(*model.bank_address(tile, "D0"), "D0") == tile, tile
    assert all(model.bank_address(tile, "D0")[0] != model.bank_address(tile + 1, "D0")[0] for tile in range(3999))

    # A0 to C0 keep bank t[11:9] and address t[8:0]
    for revision in ("A0", "C0"):
        assert model.bank_address(511, revision) == (0, 511) and model.bank_address(512, revision) == (1, 0)
        assert model.bank_address(2279, revision) == (4, 231) and model.tile_of(4, 231, revision) == 2279

    for tile, revision in ((4096, "D0"), (-1, "D0"), (2560, "C0")):
        assert refused(lambda: model.bank_address(tile, revision)), (tile, revision)
    for bank, address, revision in ((4, 0, "D0"), (0, 1024, "D0"), (5, 0, "C0"), (0, 512, "B0")):
        assert refused(lambda: model.tile_of(bank, address, revision)), (bank, address, revision)


def test_d0_region_reaches_every_bank():
    region = range(960)  # the first 12 tile rows of 2560x1600
    places = {model.bank_address(tile, "D0") for tile in region}
    assert places == {(bank, address) for bank in range(4) for address in range(240)}
    assert {model.bank_address(tile, "C0")[0] for tile in region} == {0, 1}
    assert model.sweep_pick_limit(region, "D0") == 8
    assert model.sweep_pick_limit(region, "C0") == 4
    assert model.sweep_pick_limit(region, "A1") == 1
    assert model.sweep_pick_limit([0, 1, 2], "D0") == 3 and model.sweep_pick_limit([0, 1, 2], "C0") == 2
    assert model.sweep_pick_limit([4, 8, 12], "D0") == 2
    assert model.sweep_pick_limit([], "D0") == 0


def test_d0_sweep_range():
    for tile_count, addresses in ((1, 1), (4, 1), (5, 2), (8, 2), (959, 240), (3999, 1000), (4000, 1000),
                                  (4096, 1024)):
        assert model.sweep_addresses(tile_count, "D0") == addresses, tile_count
    assert model.sweep_addresses(1, "A1") == 512 and model.sweep_addresses(4000, "C0") == 512

    assert model.scan_banks(0, 1, "D0") == [0]
    assert model.scan_banks(0, 4, "D0") == [0, 1, 2, 3]
    assert model.scan_banks(0, 5, "D0") == [0, 1, 2, 3] and model.scan_banks(1, 5, "D0") == [0]
    assert model.scan_banks(999, 4000, "D0") == [0, 1, 2, 3] and model.scan_banks(999, 3999, "D0") == [0, 1, 2]
    assert model.scan_banks(1000, 4000, "D0") == []
    assert model.scan_banks(0, 1, "B0") == [0, 1, 2, 3, 4]

    # every display tile is read exactly once a sweep, and nothing else
    for tile_count in (1, 4, 5, 959, 3998, 4000):
        swept = [(bank, address) for address in range(model.sweep_addresses(tile_count, "D0"))
                 for bank in model.scan_banks(address, tile_count, "D0")]
        assert sorted(swept) == sorted(model.bank_address(tile, "D0") for tile in range(tile_count)), tile_count


def test_d0_init_sweep():
    cycles = model.init_sweep("D0")
    assert len(cycles) == 1024
    assert cycles[0] == [0, 1, 2, 3] and cycles[-1] == [4092, 4093, 4094, 4095]
    assert all(sorted(model.bank_address(tile, "D0")[0] for tile in cycle) == [0, 1, 2, 3] for cycle in cycles)
    assert sorted(tile for cycle in cycles for tile in cycle) == list(range(4096))
    cycles = model.init_sweep("C0")
    assert len(cycles) == 512 and cycles[0] == [0, 512, 1024, 1536, 2048]
    assert sorted(tile for cycle in cycles for tile in cycle) == list(range(2560))


def test_d0_register_resets():
    d0 = model.register_resets("D0")
    assert (d0["ID"], d0["LINE_STRIDE"], d0["WIDTH_TILES"], d0["HEIGHT_LINES"]) == (
        0x5058_10D0, 0x0000_2800, 0x0000_0050, 0x0000_0640)
    for revision in ("A0", "A1", "B0", "C0"):
        resets = model.register_resets(revision)
        assert (resets["ID"], resets["LINE_STRIDE"], resets["WIDTH_TILES"], resets["HEIGHT_LINES"]) == (
            0x5058_1000, 0x0000_1E00, 0x0000_003C, 0x0000_04B0), revision
    c0 = model.register_resets("C0")
    assert sorted(d0) == sorted(c0)
    assert {name for name in d0 if d0[name] != c0[name]} == {"ID", "LINE_STRIDE", "WIDTH_TILES", "HEIGHT_LINES"}
    assert (c0["STATUS"], c0["CODING"], c0["WATERMARKS"], c0["CLASS"]) == (0x5, 0x16, 0x0400_0100, 0x0010_0008)

    # the reset geometry is the largest legal display with a packed frame, and reads back whole
    assert model.check_geometry(d0["WIDTH_TILES"], d0["HEIGHT_LINES"], d0["LINE_STRIDE"], "D0") == 4000
    assert model.check_geometry(c0["WIDTH_TILES"], c0["HEIGHT_LINES"], c0["LINE_STRIDE"], "C0") == 2280
    for register in ("LINE_STRIDE", "WIDTH_TILES", "HEIGHT_LINES"):
        assert model.geometry_read(register, d0[register], "D0") == d0[register], register


def test_d0_geometry_fields():
    assert model.geometry_read("WIDTH_TILES", 80, "D0") == 80 and model.geometry_read("WIDTH_TILES", 80, "C0") == 16
    assert model.geometry_read("WIDTH_TILES", 0xFFFF_FFFF, "D0") == 0x7F
    assert model.geometry_read("WIDTH_TILES", 0xFFFF_FFFF, "C0") == 0x3F
    assert model.geometry_read("HEIGHT_LINES", 1600 | 0xF, "D0") == 1600
    assert model.geometry_read("HEIGHT_LINES", 0xFFFF_FFFF, "D0") == 0x7F0
    assert model.geometry_read("LINE_STRIDE", 0xFFFF_FFFF, "D0") == 0xFFC0
    assert refused(lambda: model.geometry_read("CODING", 0, "D0"))

    for width, height, stride, tile_count in ((80, 1600, 10240, 4000), (80, 1584, 10240, 4000), (1, 16, 128, 1),
                                              (1, 1600, 128, 50), (79, 1600, 10112, 3950), (80, 1600, 65472, 4000)):
        assert model.check_geometry(width, height, stride, "D0") == tile_count, (width, height, stride)
    for width, height, stride in ((0, 16, 128), (81, 16, 10368), (80, 0, 10240), (80, 1616, 10240),
                                  (80, 1592, 10240), (80, 1600, 10176), (80, 1600, 10272), (80, 1600, 65536)):
        assert refused(lambda: model.check_geometry(width, height, stride, "D0")), (width, height, stride)
    assert refused(lambda: model.check_geometry(61, 1200, 7808, "C0"))
    assert refused(lambda: model.check_geometry(60, 1216, 7680, "C0"))
    assert model.check_geometry(60, 1200, 7680, "C0") == 2280


def test_d0_merge_order():
    # equal age and plane: the lower address wins, then the lower bank, which is the lower tile
    interval = 100
    entries = {tile: entry(stamp=10) for tile in (2, 5, 8, 15, 3999)}
    best = model.bank_candidates(entries, interval, 3999, "D0")
    assert [candidate and candidate["tile"] for candidate in best["text"]] == [8, 5, 2, 15]
    assert best["base"] == [None] * 4 and best["picture"] == [None] * 4
    assert model.refill_picks(best, ["text"] * 5, "D0") == [2, 5, 8, 15, None]

    # the highest tile of the display takes its bank once it is inside and oldest
    entries[3999] = entry(stamp=5)
    best = model.bank_candidates(entries, interval, 4000, "D0")
    assert best["text"][3] == {"tile": 3999, "next_plane": 5, "age": 95}
    assert model.refill_picks(best, ["text"] * 2, "D0") == [3999, 2]

    del entries[3999]
    best = model.bank_candidates(entries, interval, 2280, "C0")
    assert [candidate and candidate["tile"] for candidate in best["text"]] == [2, None, None, None, None]


def test_largest_display_packets():
    rng = np.random.default_rng(70)
    frame = rng.integers(0, 1 << 32, size=(1600, 2560), dtype=np.uint64).astype(np.uint32)
    tiles = list(model.frame_tiles(frame, 80, 1600))
    assert len(tiles) == 4000 and tiles[-1][:4] == (3999, 49, 79, False)
    assert (tiles[-1][4] == frame[1568:, 2528:]).all()
    addresses = model.burst_addresses(0x40, 10240, 49, 79, half=False)
    assert min(addresses) == 0x40 + 1568 * 10240 + 2528 * 4
    assert max(addresses) + 16 * model.WORD_BYTES == 0x40 + 1600 * 10240

    # 1,584 lines leave a half-height last tile row
    halves = list(model.frame_tiles(frame[:1584], 80, 1584))
    assert len(halves) == 4000 and halves[-1][:4] == (3999, 49, 79, True)
    assert [half for _, _, _, half, _ in halves].index(True) == 3920
    addresses = model.burst_addresses(0, 10240, 49, 79, half=True)
    assert len(addresses) == 32 and max(addresses) + 16 * model.WORD_BYTES == 1584 * 10240

    packet = model.parse_packet(model.encode_tile(tiles[-1][4], 3999, model.KIND_BASE, 10, 6))
    assert (packet["tile"], packet["half"]) == (3999, 0)
    pixels = halves[-1][4]
    packet = model.parse_packet(model.encode_tile(pixels, 3999, model.KIND_REFINE, 5, 5))
    assert (packet["tile"], packet["half"], packet["first_plane"]) == (3999, 1, 5)
    receiver = reach_lossless(pixels, 6, 1, tile=3999)
    assert (receiver.pixels(3999) == expected_pixels(pixels)).all()


def test_d0_keeps_c0_rules():
    for pending in (False, True):
        for text in (0, 1):
            state = entry(pending=pending, text=1)
            for changed in (False, True):
                assert (model.decision_writes(state, changed, text, "D0")
                        == model.decision_writes(state, changed, text, "C0")), (pending, text, changed)
    assert not model.decision_writes(entry(), changed=False, text=1, revision="D0")
    for register in ("CONTROL", "STATUS"):
        assert model.register_fields(register, "D0") == model.register_fields(register, "C0"), register
    for credit in (0, model.LOW_WATERMARK, model.HIGH_WATERMARK, model.CREDIT_MAX):
        assert model.eligible_slots(credit, revision="D0") == model.eligible_slots(credit, revision="C0"), credit
    budgets = {10: 0, 60: 0, 110: 40, 160: 0}
    assert run_status(200, budgets, revision="D0")[:2] == run_status(200, budgets, revision="C0")[:2]

    demand = model.SweepDemand(4000)
    assert demand.step(sweep_started=True) is False
    assert demand.step(tile_count=4000) is False and demand.step(tile_count=3999) is True

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = []
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed.append(name)
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
