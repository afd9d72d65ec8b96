import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import dpd_model as dpd
import make_vectors

VECTORS = ROOT / "tests" / "cases" / "vectors"


def padded(taps):
    return (list(taps) + [(0, 0)] * dpd.TAPS)[:dpd.TAPS]


UNITY = padded([(1024, 0)])


# HELPERS
def make_branch(peaking=0, coefficients=UNITY, gains=None, shifts=(31, 31, 31)):
    branch = dpd.Branch(peaking)
    branch.write_gains(gains or [16384] * dpd.GAIN_ENTRIES)
    branch.write_shifts(*shifts)
    write_tables(branch, coefficients)
    branch.commit()
    branch.out_enable = 1
    return branch


def write_tables(branch, coefficients):
    for a in range(dpd.GRID):
        for b in range(dpd.GRID):
            branch.write_node(a, b, coefficients(a, b) if callable(coefficients) else coefficients)


def run(branch, samples):
    slots = []
    for sample in samples:
        valid, frame, xi, xq = sample if len(sample) == 4 else (1, 0) + tuple(sample)
        slots.append(branch.step(valid, frame, xi, xq))
    return slots


def idle(branch, count=dpd.COMMIT_HOLD + 1):
    return run(branch, [(0, 0, 0, 0)] * count)


def random_samples(seed, count, amplitude=32767):
    rng = np.random.default_rng(seed)
    return [tuple(int(v) for v in row) for row in rng.integers(-amplitude, amplitude + 1, size=(count, 2))]


def capture_slot(**fields):
    slot = {name: 0 for name, _, _, _ in dpd.CAPTURE_FIELDS}
    slot.update(input_valid=1, feedback_valid=1)
    slot.update(fields)
    return slot


# SHAPING
def test_scale_rounds_half_up_and_saturates_symmetrically():
    assert dpd.scale(1, 8192) == 1
    assert dpd.scale(-1, 8192) == 0
    assert dpd.scale(3, 8192) == 2
    assert dpd.scale(-3, 8192) == -1
    assert dpd.scale(1000, 16384) == 1000
    assert dpd.scale(32767, 65535) == 32767
    assert dpd.scale(-32767, 65535) == -32767
    assert dpd.scale(-20000, 32768) == -32767


def test_gain_index_saturates_at_31():
    gains = [16384 + 256 * entry for entry in range(dpd.GAIN_ENTRIES)]
    branch = make_branch(gains=gains, shifts=(10, 31, 31))
    slots = run(branch, [(0, 0), (32, 0), (100, -20), (200, 0), (-32767, 32767)])
    assert [slot["scaled"] for slot in slots] == [
        (0, 0), (dpd.scale(32, gains[1]), 0), (dpd.scale(100, gains[10]), dpd.scale(-20, gains[10])),
        (dpd.scale(200, gains[31]), 0), (-32767, 32767)]
    assert [slot["scaled"][0] for slot in slots[1:4]] == [33, 116, 297]
    assert slots[4]["p"] == ((-32767 + 297 + 116 + 33 + 2) >> 2, (32767 - 23 + 2) >> 2)


def test_average_spans_invalid_slots_as_zero():
    branch = make_branch(peaking=1)
    slots = run(branch, [(1, 0, 402, -402), (0, 0, 0, 0), (1, 0, 401, 3), (0, 0, 0, 0), (0, 0, 0, 0),
                         (0, 0, 0, 0), (0, 0, 0, 0)])
    assert [slot["p"] for slot in slots] == [(101, -100), (101, -100), (201, -100), (201, -100),
                                            (100, 1), (100, 1), (0, 0)]
    assert [slot["y"] for slot in slots][:3] == [(101, -100), (101, -100), (201, -100)]


def test_carrier_drive_is_the_input():
    branch = make_branch(gains=[30000] * dpd.GAIN_ENTRIES)
    samples = random_samples(1, 40)
    slots = run(branch, samples)
    assert [slot["c"] for slot in slots] == samples
    assert [slot["y"] for slot in slots] == samples
    assert any(slot["p"] != slot["c"] for slot in slots)


# TAPS
def test_unity_tap0_passes_the_drive_unchanged():
    samples = random_samples(2, 200)
    rng = np.random.default_rng(3)
    gains = sorted(int(v) for v in rng.integers(8000, 40000, size=dpd.GAIN_ENTRIES))
    for peaking in (0, 1):
        branch = make_branch(peaking, UNITY, gains, shifts=(25, 21, 20))
        slots = run(branch, samples)
        drive = "p" if peaking else "c"
        assert [slot["y"] for slot in slots] == [slot[drive] for slot in slots]
        assert len({slot["coord_c"] >> 5 for slot in slots}) > 4


def test_tap1_takes_the_drive_of_the_previous_slot():
    samples = [(1, 0, 1000, -2000), (1, 0, 300, 40), (0, 0, 0, 0), (1, 0, -5, 7), (1, 0, 8, 8)]
    carrier = make_branch(0, [(0, 0), (1024, 0)])
    assert [slot["y"] for slot in run(carrier, samples)] == [(0, 0), (1000, -2000), (300, 40), (0, 0), (-5, 7)]

    peaking = make_branch(1, [(0, 0), (1024, 0)])
    slots = run(peaking, samples)
    assert slots[2]["p"] != (0, 0)
    assert [slot["y"] for slot in slots[1:]] == [slot["p"] for slot in slots[:-1]]


def test_tap_sum_uses_complex_product():
    branch = make_branch(0, [(512, 256), (-256, 1024)])
    slots = run(branch, [(1000, 2000), (-300, 100)])
    assert slots[0]["y"] == (0, 1250)
    assert slots[1]["y"] == ((-300 * 512 - 100 * 256 + 1000 * -256 - 2000 * 1024 + 512) >> 10,
                             (100 * 512 - 300 * 256 + 2000 * -256 + 1000 * 1024 + 512) >> 10)


def test_tap_sum_rounds_and_saturates():
    branch = make_branch(0, [(512, 0), (0, 0)])
    assert [slot["y"] for slot in run(branch, [(3, -3), (1, -1)])] == [(2, -1), (1, 0)]
    branch = make_branch(0, [(2047, 0), (2047, 0)])
    slots = run(branch, [(32767, -32767), (32767, -32767)])
    assert slots[1]["y"] == (32767, -32767)
    branch = make_branch(0, [(-2048, 0), (0, 0)])
    assert run(branch, [(-32767, 32767)])[0]["y"] == (32767, -32767)


def test_tap_saturation_bounds_of_every_revision():
    assert [dpd.tap_floor(revision) for revision in (0, 1, 2, 3)] == [-32768, -32767, -32767, -32767]
    assert dpd.REVISION == 3
    for revision, floor in ((0, -32768), (1, -32767), (2, -32767), (3, -32767)):
        assert dpd.round_tap(-32768 * 1024, revision) == floor
        assert dpd.round_tap(-32767 * 1024 - 513, revision) == floor
        assert dpd.round_tap(-32767 * 1024 - 512, revision) == -32767
        assert dpd.round_tap(-32766 * 1024, revision) == -32766
        assert dpd.round_tap(-(1 << 29), revision) == floor
        assert dpd.round_tap(32767 * 1024 + 511, revision) == 32767
        assert dpd.round_tap(1 << 29, revision) == 32767

    # 2047 * -16392 rounds to exactly -32768, which only revision 0 sends.
    for peaking in (0, 1):
        for revision, floor in ((0, -32768), (1, -32767), (2, -32767), (3, -32767)):
            branch = dpd.Branch(peaking, revision=revision)
            branch.write_gains([16384] * dpd.GAIN_ENTRIES)
            branch.write_shifts(31, 31, 31)
            write_tables(branch, padded([(2047, 0)]))
            branch.commit()
            branch.out_enable = 1
            slots = run(branch, [(-16392, -16392)] * 4 + [(-32767, 32767)] * 4 + [(-16391, 32767)] * 4)
            assert [slot["dac"] for slot in slots[3::4]] == [(floor, floor), (floor, 32767), (-32766, 32767)]


def test_no_tap_output_reaches_minus_32768():
    rng = np.random.default_rng(11)
    samples = random_samples(12, 400)
    for peaking in (0, 1):
        branch = make_branch(peaking, lambda a, b: [tuple(int(v) for v in rng.integers(-2048, 2048, size=2))
                                                    for _ in range(dpd.TAPS)], shifts=(31, 24, 23))
        outputs = [value for slot in run(branch, samples) for value in slot["y"]]
        assert -32768 not in outputs
        assert outputs.count(-32767) > 10 and outputs.count(32767) > 10


# INDEX AND TABLES
def test_coordinate_saturates_at_479_and_node_rounding_reaches_15():
    assert dpd.coordinate(2 * 32767 ** 2, 0) == 479
    assert dpd.coordinate(479 << 4, 4) == 479
    assert dpd.coordinate((478 << 4) + 15, 4) == 478
    assert dpd.coordinate(480 << 4, 4) == 479
    assert [dpd.nearest_node(v) for v in (0, 15, 16, 463, 464, 479)] == [0, 0, 1, 14, 15, 15]

    branch = make_branch(0, lambda a, b: [(16 * a + b, -b), (0, 0)], shifts=(31, 0, 0))
    slot = run(branch, [(32767, 32767)])[0]
    assert (slot["coord_c"], slot["coord_p"]) == (479, 479)
    assert slot["coefficients"][0] == (255, -15)


def test_bank_and_word_address():
    assert dpd.bank_of(3, 4) == 2 and dpd.bank_of(4, 3) == 1 and dpd.bank_of(15, 15) == 3
    assert dpd.word_address(15, 15, 1) == 0x7F
    assert dpd.word_address(6, 9, 0) == 3 << 3 | 4
    branch = dpd.Branch(0)
    branch.write_node(5, 10, [(-1, 2), (3, -4)])
    assert branch.banks[2][1 << 6 | 2 << 3 | 5] == dpd.pack_coefficients([(-1, 2), (3, -4)])
    assert sum(any(bank) for bank in branch.banks) == 1


def test_corner_swap_at_every_parity():
    def table(a, b):
        taps = [(37 * a - 11 * b - 200, 5 * a * b - 300), (a - 9 * b, 3 * a + 7 * b), (2 * a + b - 40, 17 - a * b)]
        return taps[:dpd.TAPS]

    branch = make_branch(0, table, shifts=(31, 0, 0))
    idle(branch, 1)
    for i in range(15):
        for j in range(15):
            for fc, fp in ((0, 0), (31, 0), (0, 31), (9, 22)):
                coefficients = branch.interpolate(32 * i + fc, 32 * j + fp)
                for tap in range(dpd.TAPS):
                    for k in range(2):
                        v0 = dpd.lerp(table(i, j)[tap][k], table(i + 1, j)[tap][k], fc)
                        v1 = dpd.lerp(table(i, j + 1)[tap][k], table(i + 1, j + 1)[tap][k], fc)
                        assert coefficients[tap][k] == dpd.lerp(v0, v1, fp)
                if fc == fp == 0:
                    assert coefficients == table(i, j)


def test_lerp_midway_and_limits():
    assert dpd.lerp(100, 200, 16) == 150
    assert dpd.lerp(0, 3, 16) == 2
    assert dpd.lerp(0, -3, 16) == -1
    assert dpd.lerp(-2048, 2047, 16) == 0
    assert dpd.lerp(7, -9, 0) == 7
    assert dpd.lerp(0, 1, 31) == 1 and dpd.lerp(0, -1, 31) == -1
    for u, w in ((-2048, 2047), (2047, -2048), (-2048, -2048), (5, 6)):
        for f in range(32):
            assert min(u, w) <= dpd.lerp(u, w, f) <= max(u, w)


def test_table_word_fields():
    word = dpd.pack_coefficients([(-2048, 2047), (1, -1)])
    assert word == 0x800 | 0x7FF << 12 | 0x001 << 24 | 0xFFF << 36
    assert word >> 48 == 0
    assert dpd.unpack_coefficients(word) == padded([(-2048, 2047), (1, -1)])


# COMMIT
def test_commit_switches_at_the_tagged_slot():
    branch = make_branch(0, UNITY, [16384] * dpd.GAIN_ENTRIES, shifts=(31, 31, 31))
    before = run(branch, [(1000, 0)] * 20)
    assert before[-1]["p"] == (1000, 0) and before[-1]["coord_c"] == 0

    gains = [16384] * dpd.GAIN_ENTRIES
    gains[0], gains[31] = 8192, 32768
    branch.write_gains(gains)
    branch.write_shifts(0, 12, 13)
    write_tables(branch, [(512, 0), (0, 0)])
    assert run(branch, [(1000, 0)])[0]["y"] == (1000, 0)

    branch.commit()
    slots = run(branch, [(1000, 0)] * 5)
    assert [slot["p"][0] for slot in slots] == [1250, 1500, 1750, 2000, 2000]
    assert slots[0]["coord_c"] == 10 ** 6 >> 12
    assert slots[0]["coord_p"] == 1250 ** 2 >> 13
    assert [slot["y"] for slot in slots] == [(500, 0)] * 5


def test_two_commits_with_only_tables_rewritten_keep_gains_and_shifts():
    gains = [12000 + 500 * entry for entry in range(dpd.GAIN_ENTRIES)]
    branch = make_branch(1, UNITY, gains, shifts=(20, 14, 15))
    first = run(branch, [(3000, -1000)] * 20)

    write_tables(branch, [(0, 1024), (0, 0)])
    branch.commit()
    second = run(branch, [(3000, -1000)] * 20)
    assert branch.gain_table == gains
    assert (branch.gain_shift, branch.carrier_shift, branch.peaking_shift) == (20, 14, 15)
    assert second[-1]["p"] == first[-1]["p"]
    assert (second[-1]["coord_c"], second[-1]["coord_p"]) == (first[-1]["coord_c"], first[-1]["coord_p"])
    p = first[-1]["p"]
    assert second[-1]["y"] == (-p[1], p[0])

    branch.commit()
    third = run(branch, [(3000, -1000)] * 20)
    assert third[-1]["y"] == p


def test_table_writes_go_to_the_shadow_page():
    branch = make_branch(0, UNITY)
    idle(branch)
    page = branch.page
    write_tables(branch, [(2047, 0), (0, 0)])
    assert branch.page == page
    assert run(branch, [(100, 50)])[0]["y"] == (100, 50)
    assert branch.node(3, 3) == UNITY
    assert branch.node(3, 3, page ^ 1) == padded([(2047, 0)])


def test_operation_inside_the_commit_hold_is_refused():
    branch = make_branch()
    idle(branch, 16)
    try:
        branch.write_shifts(1, 2, 3)
    except ValueError:
        pass
    else:
        raise AssertionError("write inside the hold accepted")
    idle(branch, 1)
    branch.write_shifts(1, 2, 3)


# LINK AND TOP
def test_gating_and_frame():
    branch = make_branch(0, [(1024, 0), (1024, 0)])
    slots = run(branch, [(1, 1, 10, 20), (0, 1, 0, 0), (1, 0, 30, 40)])
    assert slots[1]["y"] == (10, 20)
    assert [(slot["dac"], slot["dac_frame"]) for slot in slots] == [((10, 20), 1), ((0, 0), 1), ((30, 40), 0)]
    branch.out_enable = 0
    slot = run(branch, [(1, 1, 10, 20)])[0]
    assert (slot["dac"], slot["dac_frame"], slot["y"]) == ((0, 0), 0, (40, 60))


def test_west_port_clips_and_zeroes():
    assert dpd.west_port(0x80008000, 1) == (1, -32767, -32767)
    assert dpd.west_port(0x7FFF8001, 1) == (1, -32767, 32767)
    assert dpd.west_port(0x12345678, 0) == (0, 0, 0)

    top = dpd.Top()
    for branch in range(4):
        for a in range(dpd.GRID):
            for b in range(dpd.GRID):
                top.write(dpd.REG_TAB_DATA[0], 1024)
                top.write(dpd.REG_TAB_DATA[1], 0)
                top.write(dpd.REG_TAB_WRITE, branch << 8 | a << 4 | b)
    top.write(dpd.REG_COMMIT, 3)
    top.write(dpd.REG_LANE_EN, 0x5)
    slots = top.step(0x80007FFF, 0x00018000, 1, 1, 1)
    assert slots[0]["dac"] == (32767, -32767) and slots[2]["dac"] == (-32767, 1)
    assert [slot["dac_frame"] for slot in slots] == [1, 0, 1, 0]
    word = dpd.expected_word(slots)
    assert word & (1 << 33) - 1 == 1 << 32 | 0x8001 << 16 | 0x7FFF
    assert word >> 66 & (1 << 33) - 1 == 1 << 32 | 0x0001 << 16 | 0x8001


def test_register_writes_reach_the_named_partitions():
    top = dpd.Top()
    top.write(dpd.REG_SHIFT[1], 0x151307)
    top.write(dpd.REG_GAIN[0] + 4 * 31, 0x1ABCD)
    top.write(dpd.REG_TAB_DATA[0], 0xF00123)
    top.write(dpd.REG_TAB_DATA[1], 0x456789)
    top.write(dpd.REG_TAB_WRITE, 3 << 8 | 0x2E)
    assert [branch.shift_shadow for branch in top.branches] == [(0, 0, 0)] * 2 + [(7, 19, 21)] * 2
    assert [branch.gain_shadow[31] for branch in top.branches] == [0xABCD] * 2 + [0] * 2
    assert top.branches[3].node(2, 14, 1) == padded([(0x123, -256), (0x789, 0x456)])
    top.write(dpd.REG_COMMIT, 2)
    top.step(0, 0, 0, 0, 0)
    assert [branch.page for branch in top.branches] == [0, 0, 1, 1]
    assert top.branches[2].gain_shift == 7


def test_register_reads_and_revision():
    assert dpd.Top().read(dpd.REG_REVISION) == 3
    for revision in (0, 1, 2, 3):
        top = dpd.Top(revision=revision)
        assert top.read(dpd.REG_ID) == 0x4B4450 << 8 | dpd.TAPS
        assert top.read(dpd.REG_REVISION) == revision
        top.write(dpd.REG_REVISION, 0xFFFFFFFF)
        assert top.read(dpd.REG_REVISION) == revision
        assert top.read(0x0058) == 0 and top.read(dpd.REG_COMMIT) == 0
        top.write(dpd.REG_LANE_EN, 0x1A)
        top.write(dpd.REG_TAB_DATA[1], 0x7ABCDEF)
        assert top.read(dpd.REG_LANE_EN) == 0xA and top.read(dpd.REG_TAB_DATA[1]) == 0xABCDEF
        top.write(dpd.REG_COMMIT, 2)
        top.step(0, 0, 0, 0, 0)
        assert top.read(dpd.REG_PAGE) == 2
        top.reset()
        assert top.read(dpd.REG_PAGE) == 0 and top.read(dpd.REG_LANE_EN) == 0
        assert top.read(dpd.REG_REVISION) == revision
        try:
            top.read(0x0030)
        except ValueError:
            pass
        else:
            raise AssertionError("CAP_CTRL read from a model that has none")
    assert [branch.revision for branch in dpd.Top(revision=0).branches] == [0] * 4


# STATUS, IRQ_EN AND CLEAR DONE
def idle_steps(top, count, status_write=0):
    for _ in range(count):
        top.step(0, 0, 0, 0, 0, status_write)


def clear_to_last_edge(top):
    assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
    idle_steps(top, dpd.CLEAR_WORDS - 1)
    assert top.read(dpd.REG_STATUS) >> dpd.STATUS_CLEARING & 1


def test_status_and_irq_enable_bits_of_every_revision():
    assert [dpd.status_events(revision) for revision in (0, 1, 2, 3)] == [0x1F, 0x1F, 0x1F, 0x3F]
    for revision, mask in ((0, 0x1F), (1, 0x1F), (2, 0x1F), (3, 0x3F)):
        top = dpd.Top(revision=revision)
        assert top.read(dpd.REG_STATUS) == 0 and top.read(dpd.REG_IRQ_EN) == 0
        top.write(dpd.REG_IRQ_EN, 0xFFFFFFFF)
        assert top.read(dpd.REG_IRQ_EN) == mask
        top.write(dpd.REG_IRQ_EN, 0x20)
        assert top.read(dpd.REG_IRQ_EN) == 0x20 & mask
        assert dpd.next_status(0, 0, 0x3F, revision) == mask
        assert dpd.next_status(mask, 0x20, 0, revision) == mask & 0x1F


def test_clear_pass_sets_clear_done_as_clearing_falls():
    for revision, done in ((2, 0), (3, 0x20)):
        top = dpd.Top(revision=revision)
        top.correlator.words[:] = 7
        assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
        seen = []
        for _ in range(dpd.CLEAR_WORDS + 8):
            seen.append(top.read(dpd.REG_STATUS))
            top.step(0, 0, 0, 0, 0)
        assert seen[:dpd.CLEAR_WORDS] == [0x800] * dpd.CLEAR_WORDS
        assert seen[dpd.CLEAR_WORDS:] == [done] * 8
        assert not top.correlator.words.any()


def test_clear_done_is_written_one_to_clear_and_enabled_into_irq():
    top = dpd.Top()
    top.write(dpd.REG_IRQ_EN, 0x1F)
    clear_to_last_edge(top)
    idle_steps(top, 1)
    assert top.read(dpd.REG_STATUS) == 0x20 and top.irq_level() == 0
    top.write(dpd.REG_IRQ_EN, 0x20)
    assert top.irq_level() == 1
    for data in (0, 0x1F, 0xFFFFFFDF):
        top.write(dpd.REG_STATUS, data)
        assert top.read(dpd.REG_STATUS) == 0x20 and top.irq_level() == 1
    top.write(dpd.REG_STATUS, 0x20)
    assert top.read(dpd.REG_STATUS) == 0 and top.irq_level() == 0


def test_clear_done_wins_over_a_clearing_write_of_the_same_edge():
    for late, kept in ((0, 1), (1, 0)):
        top = dpd.Top()
        top.write(dpd.REG_IRQ_EN, 0x20)
        clear_to_last_edge(top)
        idle_steps(top, late)
        idle_steps(top, 1, status_write=0x20)
        assert top.read(dpd.REG_STATUS) == kept << 5
        assert top.irq_level() == kept


def test_refused_clear_sets_only_the_busy_error_bit():
    top = dpd.Top()
    assert top.write(dpd.REG_CORR_CLEAR, 1) == dpd.OKAY
    idle_steps(top, 100)
    for address in (dpd.REG_CORR_CLEAR, dpd.REG_CORR_START, dpd.REG_CAP_START):
        assert top.write(address, 1) == dpd.ERROR
        assert top.read(dpd.REG_STATUS) == 0x810
    idle_steps(top, dpd.CLEAR_WORDS - 100)
    assert top.read(dpd.REG_STATUS) == 0x30
    top.write(dpd.REG_STATUS, 0x30)
    idle_steps(top, 2 * dpd.CLEAR_WORDS)
    assert top.read(dpd.REG_STATUS) == 0


def test_core_reset_abandons_a_clear_pass():
    top = dpd.Top()
    top.write(dpd.REG_IRQ_EN, 0x3F)
    clear_to_last_edge(top)
    idle_steps(top, 1)
    top.correlator.words[:] = 5
    top.write(dpd.REG_CORR_CLEAR, 1)
    idle_steps(top, 100)
    top.reset()
    assert top.read(dpd.REG_STATUS) == 0 and top.read(dpd.REG_IRQ_EN) == 0 and top.irq_level() == 0
    idle_steps(top, 2 * dpd.CLEAR_WORDS)
    assert top.read(dpd.REG_STATUS) == 0
    assert not top.correlator.words[:100].any() and (top.correlator.words[100:] == 5).all()


# EXPORT AND CAPTURE
def test_export_ports():
    slot = {"valid": 1, "frame": 0, "c": (-1, 2), "p": (3, -32767), "coord_c": 479, "coord_p": 5}
    ports = dpd.export_ports(slot)
    assert ports["tap_input"] == 0x0002FFFF
    assert ports["tap_peaking"] == 0x80010003
    assert ports["tap_index"] == 5 << 9 | 479
    assert (ports["tap_valid"], ports["tap_frame"]) == (1, 0)


def test_capture_word_layout():
    fields = {"input_i": -2, "input_q": 3, "peaking_i": 4, "peaking_q": -5, "feedback_i": 6,
              "feedback_q": -32768, "coord_c": 479, "coord_p": 300, "jump": 9, "fill": 16,
              "input_valid": 1, "feedback_valid": 0, "frame": 1}
    word = dpd.pack_capture(fields)
    assert word & 0xFFFFFFFF == 0x0003FFFE
    assert word >> 32 & 0xFFFFFFFF == 0xFFFB0004
    assert word >> 64 & 0xFFFFFFFF == 0x80000006
    assert word >> 96 & 0x1FF == 479 and word >> 105 & 0x1FF == 300
    assert word >> 114 & 15 == 9 and word >> 118 & 31 == 16
    assert word >> 123 == 0b101
    assert dpd.unpack_capture(word) == fields


# CORRELATION
def test_cross_product_is_conj_a_times_b():
    correlator = dpd.Correlator()
    capture = [capture_slot(input_i=1, input_q=2, peaking_i=3, peaking_q=4, coord_c=40, coord_p=100)]
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_PEAKING, 0)
    assert list(correlator.words[16 * 1 + 3]) == [11, -2, 5, 1]
    correlator.run(capture, dpd.SRC_PEAKING, dpd.SRC_INPUT, 0)
    assert list(correlator.words[16 * 1 + 3]) == [22, 0, 30, 2]


def test_node_word_fields_passes_add_and_clear():
    correlator = dpd.Correlator()
    capture = [capture_slot(input_i=-3, input_q=0, peaking_i=2, peaking_q=1, coord_c=479, coord_p=463)]
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_PEAKING, 0)
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_PEAKING, 0)
    word = correlator.node_word(15, 14)
    mask = (1 << 64) - 1
    assert word & mask == -12 & mask
    assert word >> 64 & mask == -6 & mask
    assert word >> 128 & mask == 18 and word >> 192 == 2
    correlator.clear()
    assert correlator.node_word(15, 14) == 0 and not correlator.words.any()


def test_drive_pairs_follow_offset_and_skip_rules():
    capture = [capture_slot(input_i=t + 1, input_q=0, peaking_i=0, peaking_q=0, input_valid=int(t != 2),
                            feedback_valid=int(t != 1)) for t in range(6)]
    correlator = dpd.Correlator()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_INPUT, -1)
    assert list(correlator.words[0]) == [2 * 1 + 5 * 4 + 6 * 5, 0, 4 + 25 + 36, 3]
    correlator.clear()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_INPUT, 1)
    assert correlator.words[0][3] == 3
    correlator.clear()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_INPUT, 6)
    assert correlator.words[0][3] == 0
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_FEEDBACK, 0)
    assert correlator.words[0][3] == 4


def feedback_capture(jumps, delay, seed=5, fills=None):
    rng = np.random.default_rng(seed)
    source = rng.integers(-20000, 20000, size=(len(jumps) + 64, 2))
    capture = []
    for t, jump in enumerate(jumps):
        index = t - delay + dpd.jump_difference(jump, jumps[0])
        feedback = source[index] if index >= 0 else (0, 0)
        capture.append(capture_slot(
            input_i=int(source[t][0]), input_q=int(source[t][1]),
            feedback_i=int(feedback[0]), feedback_q=int(feedback[1]),
            feedback_valid=int(index >= 0 and (t == 0 or jumps[t - 1] == jump)),
            jump=jump, fill=fills[t] if fills else 6, coord_c=70, coord_p=200))
    return capture


def test_alternating_fill_keeps_a_constant_pairing():
    fills = [7 + (t // 3) % 2 for t in range(dpd.CAPTURE_SLOTS)]
    capture = feedback_capture([5] * dpd.CAPTURE_SLOTS, 12, fills=fills)
    correlator = dpd.Correlator()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_FEEDBACK, 12)
    real, imag, energy, count = correlator.words[16 * 2 + 6]
    assert count == dpd.CAPTURE_SLOTS - 12
    assert real == energy and imag == 0


def test_jump_count_correction_wraps_modulo_16():
    jumps = [15] * 300 + [0] * 300 + [14] * 424
    capture = feedback_capture(jumps, 20)
    correlator = dpd.Correlator()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_FEEDBACK, 20)
    real, imag, energy, count = correlator.words[16 * 2 + 6]
    assert real == energy and imag == 0
    assert count == (300 - 20) + (300 - 19) + (424 - 21)


def test_pair_straddling_a_jump_is_skipped():
    jumps = [0] * 500 + [3] * 524
    capture = feedback_capture(jumps, 10)
    for slot in capture:
        slot["feedback_valid"] = 1
    correlator = dpd.Correlator()
    correlator.run(capture, dpd.SRC_INPUT, dpd.SRC_FEEDBACK, 10)
    real, imag, energy, count = correlator.words[16 * 2 + 6]
    assert count == (500 - 10) + (524 - 7)
    assert real == energy and imag == 0


def test_corr_cfg_fields():
    assert dpd.decode_corr_cfg(1 | 2 << 1 | 0x7FF << 16) == (1, 2, -1)
    assert dpd.decode_corr_cfg(1 << 1 | 0x400 << 16) == (0, 1, -1024)
    assert dpd.decode_corr_cfg(0x3FF << 16) == (0, 0, 1023)


# VECTORS
def test_vector_files_match_their_generator(tmp_path):
    make_vectors.generate(tmp_path)
    for name in ("setup.hex", "input.hex", "expected.hex"):
        assert (tmp_path / name).read_bytes() == (VECTORS / name).read_bytes(), name


def test_two_tap_vectors_write_two_taps_a_node(tmp_path):
    make_vectors.generate(tmp_path, taps=2)
    writes = make_vectors.read_setup(tmp_path / "setup.hex")
    addresses = [address for address, _ in writes]
    nodes = addresses.count(dpd.REG_TAB_WRITE)
    assert nodes == 4 * dpd.GRID * dpd.GRID
    assert addresses.count(dpd.REG_TAB_DATA[0]) == nodes
    assert addresses.count(dpd.REG_TAB_DATA[1]) == nodes
    assert addresses.count(dpd.REG_TAB_DATA[2]) == 0
    inputs = make_vectors.read_hex(tmp_path / "input.hex")
    expected = make_vectors.read_hex(tmp_path / "expected.hex")
    assert expected == dpd.lane_outputs(writes, inputs, taps=2)


def test_vectors_differ_from_release_only_at_the_low_bound():
    writes = make_vectors.read_setup(VECTORS / "setup.hex")
    inputs = [int(line, 16) for line in (VECTORS / "input.hex").read_text().split()]
    expected = [int(line, 16) for line in (VECTORS / "expected.hex").read_text().split()]
    release = dpd.lane_outputs(writes, inputs, revision=0)
    moved = 0
    for new, old in zip(expected, release):
        for half in range(8):
            shift = 33 * (half >> 1) + 16 * (half & 1)
            new_value, old_value = new >> shift & 0xFFFF, old >> shift & 0xFFFF
            assert new_value != 0x8000
            if new_value != old_value:
                assert (new_value, old_value) == (0x8001, 0x8000)
                moved += 1
    assert moved > 0
    frame_mask = sum(1 << 33 * lane + 32 for lane in range(4))
    assert all(new & frame_mask == old & frame_mask for new, old in zip(expected, release))


def test_vector_file_format():
    setup = (VECTORS / "setup.hex").read_text().split()
    inputs = (VECTORS / "input.hex").read_text().split()
    expected = (VECTORS / "expected.hex").read_text().split()
    assert setup[-1] == "FFFFFFFF00000000" and {len(line) for line in setup} == {16}
    assert {len(line) for line in inputs} == {18} and {len(line) for line in expected} == {33}
    assert len(inputs) == len(expected)
    assert all(int(line, 16) >> 67 == 0 for line in inputs)
    writes = make_vectors.read_setup(VECTORS / "setup.hex")
    assert writes[-2:] == [(dpd.REG_COMMIT, 3), (dpd.REG_LANE_EN, 0xF)]
    assert sum(1 for address, _ in writes if address == dpd.REG_TAB_WRITE) == 4 * dpd.NODES
    assert dpd.lane_outputs(writes, [int(line, 16) for line in inputs]) == [int(line, 16) for line in expected]
