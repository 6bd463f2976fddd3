import atexit
import os
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import blend
import drained
import evaluator
import gen_cases
import quant
import rate
import stream
import tables
import transform

CASES = gen_cases.CASES

# AV1 reference decoder libaom, av1/common/reconinter.c, wedge_signflip_lookup, in the order of gen_cases.SIZES
LIBAOM_FLIP_SIGNS = {
    (8, 8): (1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (8, 16): (1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (16, 8): (1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (16, 16): (1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (16, 32): (1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (32, 16): (1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (32, 32): (1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1, 0, 1),
    (8, 32): (1, 1, 1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 1, 1, 0, 1),
    (32, 8): (1, 1, 1, 1, 0, 1, 1, 1, 1, 1, 0, 1, 0, 1, 0, 1),
}

# first entry of every row of 13 in libaom's dc_qlookup_10_QTX and ac_qlookup_10_QTX, and the last entry
DC_SPOTS = {0: 4, 13: 40, 26: 86, 39: 136, 52: 185, 65: 233, 78: 280, 91: 324, 104: 394, 117: 472, 130: 576,
            143: 698, 156: 844, 169: 1015, 182: 1218, 195: 1456, 208: 1741, 221: 2123, 234: 2737, 247: 3953, 255: 5347}
AC_SPOTS = {0: 4, 13: 44, 26: 96, 39: 154, 52: 213, 65: 271, 78: 328, 91: 384, 104: 474, 117: 579, 130: 725,
            143: 905, 156: 1138, 169: 1435, 182: 1823, 195: 2327, 208: 2971, 221: 3803, 234: 4876, 247: 6268, 255: 7312}


read_hex = stream.read_hex


def unique_tables():
    """cost tables whose every entry differs, so a wrong address shows"""
    cost = [[4 * a + k for k in range(4)] for a in range(256)]
    range_cost = [[2000 + 4 * c + s for s in range(4)] for c in range(12)]
    eob = [3000 + n for n in range(16)]
    return rate.CostTables(cost, range_cost, eob, [4000, 4001], [5000, 5001])


# checks, each given the object under test

def check_qtables(pair):
    dc, ac = pair
    assert len(dc) == 256 and len(ac) == 256
    assert all(dc[k] == v for k, v in DC_SPOTS.items())
    assert all(ac[k] == v for k, v in AC_SPOTS.items())
    assert all(a < b for a, b in zip(dc, dc[1:]))
    assert all(a < b for a, b in zip(ac, ac[1:]))


def check_flat_dct(fdct):
    _, coefficients = fdct(np.array([np.full((4, 4), 1023), np.full((4, 4), -1023), np.zeros((4, 4))], dtype=np.int64))
    flat = coefficients.reshape(3, 16)
    assert flat[0, 0] == 32741, flat[0, 0]
    assert flat[1, 0] == -32741, flat[1, 0]
    assert not flat[0, 1:].any() and not flat[1, 1:].any() and not flat[2].any()
    signs = np.random.default_rng(5).choice([-1023, 1023], size=(500, 4, 4))
    _, extreme = fdct(signs)
    assert np.abs(extreme).max() < 1 << 17


def check_dct_basis(fdct):
    # a horizontal ramp: column pass gives T[0] = 3394, 1131, -1131, -3394 and zero rows below
    ramp = np.tile(np.array([300, 100, -100, -300]), (4, 1))
    columns, coefficients = fdct(ramp[np.newaxis])
    assert columns[0].tolist() == [[3394, 1131, -1131, -3394]] + [[0] * 4] * 3, columns[0]
    assert coefficients[0].tolist() == [[0, 7137, 0, 508]] + [[0] * 4] * 3, coefficients[0]


def check_wedge_masks(mask_function):
    for width, height in gen_cases.SIZES:
        for index in range(16):
            zero = mask_function(width, height, index, 0)
            one = mask_function(width, height, index, 1)
            assert zero.shape == (height, width)
            assert ((zero + one) == 64).all()
            assert zero.min() >= 0 and zero.max() <= 64
            assert zero.min() < 32 < zero.max(), (width, height, index)
        if width == height:
            for sign in (0, 1):
                assert (mask_function(width, width, 0, sign) == mask_function(width, width, 1, sign).T).all()


def check_flip_signs(flip_function):
    for size, signs in LIBAOM_FLIP_SIGNS.items():
        derived = tuple(flip_function(size[0], size[1], index) for index in range(16))
        assert derived == signs, (size, derived)


def check_ii_masks(mask_function):
    for width, height in gen_cases.SIZES:
        assert (mask_function(width, height, blend.II_DC) == 32).all()
        vertical = mask_function(width, height, blend.II_V)
        horizontal = mask_function(width, height, blend.II_H)
        assert vertical[0, 0] == 60 and horizontal[0, 0] == 60
        assert (vertical == vertical[:, :1]).all() and (horizontal == horizontal[:1, :]).all()
        smooth = mask_function(width, height, blend.II_SMOOTH_MODE)
        assert (smooth == np.maximum(vertical, horizontal)).all()
        scale = 128 // max(width, height)
        assert vertical[height - 1, 0] == tables.II_WEIGHTS_1D[(height - 1) * scale]


def check_blend_values(blend_function):
    p0 = np.array([[1023, 0, 700, 9]])
    p1 = np.array([[0, 1023, 300, 9]])
    intra = np.array([[512, 512, 0, 1023]])
    average = blend_function({"type": blend.AVERAGE, "ii_mode": 0, "index": 0, "flag": 0}, p0, p1, intra)
    assert average.tolist() == [[512, 512, 500, 9]], average
    distance = blend_function({"type": blend.DISTANCE, "ii_mode": 0, "index": 3, "flag": 1}, p0, p1, intra)
    assert distance.tolist() == [[(3 * 1023 + 8) >> 4, (13 * 1023 + 8) >> 4, (3 * 700 + 13 * 300 + 8) >> 4, 9]], distance
    difference = blend_function({"type": blend.DIFFERENCE, "ii_mode": 0, "index": 0, "flag": 1}, p0, p1, intra)
    m = 64 - min(38 + (1023 >> 6), 64)
    assert difference[0, 0] == (m * 1023 + 32) >> 6, difference
    smooth = blend_function({"type": blend.II_SMOOTH, "ii_mode": blend.II_DC, "index": 0, "flag": 0}, p0, p1, intra)
    assert smooth.tolist() == [[(32 * 512 + 32 * 1023 + 32) >> 6, (32 * 512 + 32) >> 6, (32 * 700 + 32) >> 6,
                                (32 * 1023 + 32 * 9 + 32) >> 6]], smooth


def check_quantizer(quantize):
    low = quant.params(0)
    levels, dequantized, errors = quantize(np.array([32741, -5, 3, 2] + [0] * 12), low)
    assert levels[:4].tolist() == [8185, 1, 1, 0], levels
    assert dequantized[:2].tolist() == [32740, 4] and errors[:2].tolist() == [1, 1]
    high = quant.params(255)
    assert high["ac_quant"] == 8 and high["ac_round"] == 2742
    levels, _, errors = quantize(np.array([0, 30025, 5449, 5450] + [0] * 12), high)
    assert levels[1:4].tolist() == [3, 0, 1] and errors[1] == 8089, (levels, errors)


def check_saturation(pieces):
    distortion_function, golomb = pieces
    assert distortion_function(np.array([32768] * 4096)) == ((1 << 26) - 1, (4096 * 32768 ** 2) >> 8)
    assert distortion_function(np.array([1023] * 1024))[0] == 4 * 1023 ** 2
    assert [golomb(level) for level in (15, 16, 17, 18, 22, 1000)] == [512, 1536, 1536, 2560, 3584, 9 * 2 * 512 + 512]


def check_tile_cost(cost_function):
    unique = unique_tables()
    assert cost_function(np.zeros(16, dtype=np.int64), False, 2, unique) == 4001

    levels = np.zeros(16, dtype=np.int64)
    levels[0] = 1
    assert cost_function(levels, True, 1, unique) == 4000 + 3000 + (4 * (64 + 42) + 1) + 5001

    # s = 1 (p = 1) ends the block with level 3, and the DC level 1 sits before it
    levels[1] = 3
    expected = 4000 + 3001 + (4 * (3 * 64 + 43) + 3) + (2000 + 4 * 4 + 0) + 512 + (4 * (3 * 64 + 0) + 1) + 5000
    assert cost_function(levels, False, 3, unique) == expected

    # full tile of level 20: eob 16, every coefficient pays range f = 4 and golomb for 6
    full = np.full(16, 20, dtype=np.int64)
    total = cost_function(full, False, 0, unique)
    golomb = (2 * 2 + 1) * 512
    assert total > 16 * golomb and total < rate.RATE_MAX

    # a coefficient context: p = 5 with level 1 neighbours right, below, below right, two right, two below
    levels = np.zeros(16, dtype=np.int64)
    for p in (5, 6, 9, 10, 7, 13):
        levels[p] = 1
    assert rate.base_context(levels, tables.SCAN_4X4.index(5), 16) == min((5 + 1) >> 1, 4) + 6


def check_neighbours_in_scan(scan):
    for s, p in enumerate(scan):
        row, column = divmod(p, 4)
        for r, c in ((row, column + 1), (row + 1, column), (row + 1, column + 1), (row, column + 2), (row + 2, column)):
            if r < 4 and c < 4:
                assert scan.index(4 * r + c) > s, (p, r, c)


def check_west_roundtrip(encode):
    rng = np.random.default_rng(7)
    candidates = gen_cases.make_candidates(rng, 3, 250, [0, 20, 60])
    fields = gen_cases.correlated_fields(rng, 16, 8, 10.0)
    block = gen_cases.make_block(77, 16, 8, 200, 12345, candidates, fields)
    decoded = stream.decode_west(encode(block, "random", rng))[0]
    for key in ("width", "height", "qindex", "lambda", "block_id"):
        assert decoded[key] == block[key], key
    assert decoded["candidates"] == [{k: c[k] for k in ("tag", "type", "ii_mode", "index", "flag")} for c in candidates]
    for name in stream.FIELD_NAMES:
        assert (decoded[name] == block[name]).all(), name


def check_case_files(folder):
    """decode in.hex, price every block again and compare with out.hex"""
    cost_tables = tables_from_packets(read_hex(os.path.join(folder, "tables.hex")), 1)
    blocks = stream.decode_west(read_hex(os.path.join(folder, "in.hex")))
    expected = read_hex(os.path.join(folder, "out.hex"))
    records, _ = gen_cases.price_blocks(blocks, cost_tables)
    assert records == expected, "records differ from out.hex"
    info = read_hex(os.path.join(folder, "info.hex"))
    assert info[0] == len(read_hex(os.path.join(folder, "in.hex"))) and info[1] == len(expected)
    assert info[3] == len(blocks)


def check_lane_files(folder):
    cost_tables = tables_from_packets(read_hex(os.path.join(folder, "lane_tables.hex")), 0)
    expected = read_hex(os.path.join(folder, "lane_out.hex"))
    for name, per_cycle in (("lane_feed.hex", 2), ("lane_feed_c1.hex", 1)):
        candidates = stream.decode_lane_feed(read_hex(os.path.join(folder, name)), per_cycle)
        records = []
        for candidate in candidates:
            qparams = quant.params_from_header(candidate["qctx"], candidate["dc_q"], candidate["dc_quant"],
                                               candidate["ac_q"], candidate["ac_quant"])
            shape = (candidate["height"], candidate["width"])
            src = np.array(candidate["src"]).reshape(shape)
            pred = np.array(candidate["pred"]).reshape(shape)
            result = evaluator.evaluate_prediction(src, pred, qparams, cost_tables)
            records.append(stream.lane_record(candidate["tag"], result["rate"], result["distortion"]))
        assert records == expected, name


def tables_from_packets(words, node_hop):
    packets = [word.to_bytes(stream.PACKET_BYTES, "big") for word in words]
    for packet in packets:
        fields = stream.decode_packet(packet)
        assert fields["opcode"] == stream.OPCODE_WRITE
        assert node_hop == 0 or fields["hop"] != 0, "a broadcast table write would also hit the top's registers"
    registers = stream.apply_packets(packets, node_hop)
    if node_hop:
        for other in range(2, 5):
            assert stream.apply_packets(packets, other) == registers
    assert sorted(registers) == list(range(0x100)) + list(range(0x100, 0x144))
    cost = [[registers[a] >> (16 * k) & 0xFFFF for k in range(4)] for a in range(256)]
    range_cost = [[registers[0x100 + 4 * c + s] for s in range(4)] for c in range(12)]
    return rate.CostTables(cost, range_cost, [registers[0x130 + n] for n in range(16)],
                           [registers[0x140], registers[0x141]], [registers[0x142], registers[0x143]])


def check_drained_rule(rule):
    # power-up, reset, a reserved beat, two blocks out of step, a reset that drops a block, a winner taken
    # with the next descriptor, rst_n unknown
    trace = [(None, None, 0), (0, None, 0), (0, 1, 0), (0, None, 0), (1, None, 0), (1, 6, 0), (1, None, 0),
             (1, 4, 0), (1, 5, 0), (1, None, 0), (1, 4, 0), (1, None, 1), (1, None, 0), (1, None, 1),
             (1, None, 0), (1, 4, 0), (1, 0, 0), (0, None, 0), (0, None, 0), (1, None, 0), (1, 4, 0),
             (1, 4, 1), (1, None, 1), (1, None, 0), (None, None, 0), (1, None, 0), (0, None, 0), (1, 7, 0),
             (1, None, 0)]
    expected = [None, 0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 0, 0, 1, 1, None, None, 0, 0, 1]
    edges = [{"rst_n": rst_n, "accepted": kind, "winner": bool(winner)} for rst_n, kind, winner in trace]
    assert rule(edges) == expected, rule(edges)


def check_drained_lag(read_values):
    clk, ring = 909, 5000
    low, high = drained.lag_bounds(clk, ring)
    assert (low, high) == (11818, 13636)

    # D rises at edge 40; every phase of ring_clk against clk, from reads sampled one picosecond apart
    times = [555 + clk * k for k in range(80)]
    change = times[40]
    values = [0] * 40 + [1] * 40
    for byte10 in range(change, change + 16000):
        allowed = read_values(times, values, byte10 - 2 * ring)
        if byte10 - change < low:
            assert allowed == {0}, (byte10 - change, allowed)
        elif byte10 - change == low:
            assert allowed == {0, 1}, allowed
        else:
            assert allowed == {1}, (byte10 - change, allowed)

    # a single edge of work is seen by the one read that samples it, and by the next in the window
    values = [1] * 80
    values[40] = 0
    assert read_values(times, values, times[42] + 1) == {0}
    assert read_values(times, values, times[43]) == {0, 1}
    assert read_values(times, values, times[43] + 1) == {1}
    assert read_values(times, values, times[42] - 1) == {1}


# bad inputs, each of which its check must reject

def bad_dct(tiles):
    scaled = np.asarray(tiles, dtype=np.int64) << 2
    columns = np.stack(transform.fdct4(*[scaled[..., :, k] for k in range(4)]), axis=-1)
    rows = np.stack(transform.fdct4(*[columns[..., k, :] for k in range(4)]), axis=-2)
    return columns, rows - (rows < 0)


def bad_ramp_dct(tiles):
    columns, coefficients = transform.fdct_tiles(np.swapaxes(np.asarray(tiles), -1, -2))
    return columns, coefficients


def bad_wedge(width, height, index, sign):
    return blend.wedge_window(width, height, index).copy()


def bad_flip(width, height, index):
    window = blend.wedge_window(width, height, index)
    return 1 if window.mean() < 32 else 0


def bad_ii(width, height, mode):
    mask = blend.ii_smooth_mask(width, height, mode)
    if mode == blend.II_SMOOTH_MODE:
        return np.minimum(blend.ii_smooth_mask(width, height, blend.II_V), blend.ii_smooth_mask(width, height, blend.II_H))
    return mask


def bad_blend(candidate, p0, p1, intra):
    if candidate["type"] == blend.DISTANCE:
        candidate = dict(candidate, flag=1 - candidate["flag"])
    return blend.blend(candidate, p0, p1, intra)


def bad_quantize(coefficients, qparams):
    exact = dict(qparams, dc_quant=round(65536 / qparams["dc_q"]), ac_quant=round(65536 / qparams["ac_q"]))
    return quant.quantize(coefficients, exact)


def bad_distortion(errors):
    total = int(np.sum(np.asarray(errors, dtype=np.int64) ** 2))
    return total >> 8 & ((1 << 26) - 1), total >> 8


def bad_tile_cost(levels, dc_negative, qctx, cost_tables, steps=None):
    return rate.tile_cost(levels, not dc_negative, qctx, cost_tables, steps)


def bad_west(block, order="round_robin", rng=None):
    beats = stream.west_beats(block, order, rng)
    return [beats[0] ^ (1 << 33)] + beats[1:]


def bad_drained(edges):
    # the reset keeps the blocks it dropped, so D waits for records that never come
    values = drained.drained([dict(edge, rst_n=1) if edge["rst_n"] == 0 and index > 1 else edge
                              for index, edge in enumerate(edges)])
    return [0 if edge["rst_n"] == 0 else value for edge, value in zip(edges, values)]


def bad_drained_lag(edge_times, values, sample_ps):
    # the core's drained register taken once instead of twice
    return drained.read_values(edge_times, values[1:] + values[-1:], sample_ps)


def scratch_folder():
    folder = tempfile.mkdtemp(prefix="model_check_")
    atexit.register(shutil.rmtree, folder, True)
    return folder


def bad_case_folder():
    folder = scratch_folder()
    source = os.path.join(CASES, "backpressure")
    for name in ("in.hex", "out.hex", "tables.hex", "info.hex"):
        shutil.copy(os.path.join(source, name), folder)
    lines = open(os.path.join(folder, "out.hex")).read().splitlines()
    lines[5] = "%016x" % (int(lines[5], 16) ^ 1)
    open(os.path.join(folder, "out.hex"), "w").write("\n".join(lines) + "\n")
    return folder


def bad_lane_folder():
    folder = scratch_folder()
    source = os.path.join(CASES, "lane")
    for name in ("lane_feed.hex", "lane_feed_c1.hex", "lane_out.hex", "lane_tables.hex"):
        shutil.copy(os.path.join(source, name), folder)
    words = read_hex(os.path.join(folder, "lane_tables.hex"))
    words[300] ^= 1
    gen_cases.write_hex(os.path.join(folder, "lane_tables.hex"), words, 22)
    return folder


def bad_qtables():
    dc = list(tables.DC_QLOOKUP_10)
    del dc[100]
    return dc + [5400], tables.AC_QLOOKUP_10


CHECKS = (
    ("q tables", check_qtables, lambda: (tables.DC_QLOOKUP_10, tables.AC_QLOOKUP_10), bad_qtables),
    ("dct of flat tiles", check_flat_dct, lambda: transform.fdct_tiles, lambda: bad_dct),
    ("dct of a ramp", check_dct_basis, lambda: transform.fdct_tiles, lambda: bad_ramp_dct),
    ("wedge mask symmetry", check_wedge_masks, lambda: blend.wedge_mask, lambda: bad_wedge),
    ("wedge flip signs", check_flip_signs, lambda: blend.wedge_flip_sign, lambda: bad_flip),
    ("inter-intra masks", check_ii_masks, lambda: blend.ii_smooth_mask, lambda: bad_ii),
    ("blend values", check_blend_values, lambda: blend.blend, lambda: bad_blend),
    ("quantizer values", check_quantizer, lambda: quant.quantize, lambda: bad_quantize),
    ("saturation and golomb", check_saturation, lambda: (quant.distortion, rate.golomb_cost),
     lambda: (bad_distortion, rate.golomb_cost)),
    ("tile cost", check_tile_cost, lambda: rate.tile_cost, lambda: bad_tile_cost),
    ("neighbours later in scan", check_neighbours_in_scan, lambda: tables.SCAN_4X4,
     lambda: (0, 1, 4, 8, 6, 2, 3, 5, 9, 12, 13, 10, 7, 11, 14, 15)),
    ("west beat round trip", check_west_roundtrip, lambda: stream.west_beats, lambda: bad_west),
    ("case files", check_case_files, lambda: os.path.join(CASES, "backpressure"), bad_case_folder),
    ("lane files", check_lane_files, lambda: os.path.join(CASES, "lane"), bad_lane_folder),
    ("drained at the ports", check_drained_rule, lambda: drained.drained, lambda: bad_drained),
    ("drained read lag", check_drained_lag, lambda: drained.read_values, lambda: bad_drained_lag),
)


def test_good_inputs():
    for name, check, good, _ in CHECKS:
        check(good())


def test_bad_inputs_fail():
    for name, check, _, bad in CHECKS:
        try:
            check(bad())
        except AssertionError:
            continue
        raise AssertionError("check '%s' passed a bad input" % name)


APPENDED_CASES = ("after_wide", "after_wide29", "wide_narrow", "setting1")


def test_all_case_files():
    for case in ("workload", "counts", "saturation", "load") + APPENDED_CASES:
        check_case_files(os.path.join(CASES, case))

    # the bench sends these after another case, with the tables already loaded
    tables = read_hex(os.path.join(CASES, "counts", "tables.hex"))
    for case in APPENDED_CASES + ("backpressure", "setting1"):
        assert read_hex(os.path.join(CASES, case, "tables.hex")) == tables, case
    folder = os.path.join(CASES, "load")
    cost_tables = tables_from_packets(read_hex(os.path.join(folder, "tables_v1.hex")), 1)
    blocks = stream.decode_west(read_hex(os.path.join(folder, "in.hex")))
    records, _ = gen_cases.price_blocks(blocks, cost_tables)
    assert records == read_hex(os.path.join(folder, "out_v1.hex"))


def main():
    failures = 0
    for name, check, good, bad in CHECKS:
        try:
            check(good())
            good_result = "pass"
        except AssertionError as error:
            good_result = "FAIL (%s)" % error
            failures += 1
        try:
            check(bad())
            bad_result = "NOT REJECTED"
            failures += 1
        except AssertionError:
            bad_result = "rejected"
        print("%-26s good input: %-6s bad input: %s" % (name, good_result, bad_result))
    try:
        test_all_case_files()
        print("%-26s pass" % "all case files")
    except AssertionError as error:
        print("%-26s FAIL (%s)" % ("all case files", error))
        failures += 1
    print("%d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
