import filecmp
from pathlib import Path

import pytest

import gen_vectors
import jec_model as jm

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
VECTOR_FILES = ("ensemble.hex", "candidates.hex", "expected_e0.hex", "expected_e1.hex")


def grid(rows, overflow=(), veto=0, position=0):
    return jm.Candidate(tuple(v for row in rows for v in row), sum(1 << i for i in overflow), veto, position)


plain_grid = gen_vectors.compose


def flat_tree(leaves=None, thresholds=None, feature=0):
    thresholds = thresholds or [0] * jm.NODE_COUNT
    leaves = leaves or [0] * jm.LEAF_COUNT
    return jm.Tree([(feature, t) for t in thresholds], list(leaves))


# SIZES

DEPTH_SIZES = {  # nodes, leaves, tree bits, SRAMs, lanes, ID
    3: (7, 8, 240, 1, 8, 0x4A450103),
    4: (15, 16, 496, 2, 16, 0x4A450104),
    5: (31, 32, 1008, 4, 32, 0x4A450105),
}


def test_sizes_follow_depth():
    sizes = (jm.NODE_COUNT, jm.LEAF_COUNT, jm.TREE_BITS, jm.RAM_COUNT, jm.LANE_COUNT, jm.ID_VALUE)
    assert sizes == DEPTH_SIZES[jm.TREE_DEPTH]
    assert jm.LANE_COUNT <= jm.TREE_STRIDE // 4


# MEDIAN AND SUBTRACTION

def test_density_takes_eighth_and_ninth():
    ring = [3, 15, 0, 9, 12, 1, 7, 14, 2, 8, 11, 5, 13, 4, 10, 6]
    assert jm.pileup_density(ring) == 7
    candidate = plain_grid(ring, [22, 22, 22, 22, 24, 22, 22, 22, 22])
    values = jm.region_values(candidate)
    assert sum(values[i] for i in jm.CORE) == 200
    assert jm.features(values, 0, 0)[:3] == [137, 200, 7]


def test_density_floors_and_ignores_outer_ranks():
    assert jm.pileup_density([0] * 7 + [3, 4] + [1023] * 7) == 3
    assert jm.pileup_density([0] * 8 + [1023] * 8) == 511
    assert jm.pileup_density([9] * 16) == 9


def test_subtracted_energy_clamps_at_zero():
    assert jm.subtracted_energy(198, 22) == 0
    assert jm.subtracted_energy(197, 22) == 0
    assert jm.subtracted_energy(199, 22) == 1


# FEATURES

def test_features_by_hand():
    rows = [[10 * r + c for c in range(5)] for r in range(5)]
    candidate = grid(rows, veto=0b101000011, position=300)
    values = jm.region_values(candidate)
    expected = [0, 198, 22, 22, 33, 352, 550, 66, 70, 106, 110, 220, 132, 4, 4, 300]
    assert jm.features(values, candidate.veto, candidate.position) == expected


def test_features_saturate_at_4095():
    assert [jm.saturate(v) for v in (4094, 4095, 4096, 9207)] == [4094, 4095, 4095, 4095]
    candidate = plain_grid([0] * 16, [455] * 8 + [456])
    assert jm.features(jm.region_values(candidate), 0, 0)[:2] == [4095, 4095]
    candidate = plain_grid([0] * 16, [455] * 9)
    assert jm.features(jm.region_values(candidate), 0, 0)[:2] == [4095, 4095]
    candidate = plain_grid([1023] * 16, [1023] * 9)
    values = jm.region_values(candidate)
    assert jm.raw_features(values, 0, 0)[11:13] == [10230, 6138]
    assert jm.features(values, 0, 0) == [0, 4095, 1023, 1023, 1023, 4095, 4095, 4092, 4092, 4092, 4092,
                                         4095, 4095, 0, 0, 0]


def test_side_columns_cover_rows_one_to_three():
    rows = [[0] * 5 for _ in range(5)]
    rows[0][0] = 100
    rows[4][4] = 100
    rows[2][0] = 7
    rows[3][4] = 5
    features = jm.features(jm.region_values(grid(rows)), 0, 0)
    assert features[11] == 200
    assert features[12] == 12
    assert features[5] == 212


def test_neighbour_maximum_excludes_centre():
    candidate = plain_grid([0] * 16, [100, 800, 300, 200, 900, 700, 400, 500, 600])
    assert jm.features(jm.region_values(candidate), 0, 0)[3:5] == [900, 800]


def test_core_count_is_strictly_above_density():
    candidate = plain_grid([300] * 16, [300, 301, 299, 300, 301, 300, 299, 301, 300])
    assert jm.features(jm.region_values(candidate), 0, 0)[13] == 3


# OVERFLOW AND TAU

def test_overflow_counts_as_1023():
    candidate = plain_grid([5] * 16, [5] * 9, overflow=[0, jm.CENTRE])
    values = jm.region_values(candidate)
    assert values[0] == 1023 and values[jm.CENTRE] == 1023 and values[1] == 5


def test_ring_overflow_moves_median_and_does_not_force():
    ring = list(range(10, 170, 10))
    candidate = plain_grid(ring, [300] * 9, overflow=[jm.RING[0]])
    values = jm.region_values(candidate)
    assert jm.pileup_density([values[i] for i in jm.RING]) == (90 + 100) // 2
    result = jm.calibrate(candidate, [flat_tree()] * jm.TREE_COUNT)
    assert result.energy == 2700 - 9 * 95


def test_core_overflow_forces_full_scale():
    trees = [flat_tree([-0x8000] * jm.LEAF_COUNT)] * jm.TREE_COUNT
    candidate = plain_grid([0] * 16, [0] * 9, overflow=[6])
    assert jm.calibrate(candidate, trees).energy == 16383
    candidate = plain_grid([0] * 16, [0] * 9, overflow=[0])
    assert jm.calibrate(candidate, trees).energy == 0


def test_tau_is_set_without_veto():
    trees = [flat_tree()] * jm.TREE_COUNT
    assert jm.calibrate(plain_grid([0] * 16, [0] * 9, position=77), trees) == jm.Result(True, 77, 0)
    assert jm.calibrate(plain_grid([0] * 16, [0] * 9, veto=0x100), trees).tau is False


# TREES

def steering_tree(path, value):
    # Nodes are numbered level by level. Along the path a left turn is a tie
    # with value, and every node off the path turns the other way.
    thresholds = []
    for level in range(jm.TREE_DEPTH):
        turn = path >> (jm.TREE_DEPTH - 1 - level) & 1
        on_path = (1 << level) - 1 + (path >> (jm.TREE_DEPTH - level))
        for node in range((1 << level) - 1, (2 << level) - 1):
            right = turn if node == on_path else 1 - turn
            thresholds.append(value - right)
    return flat_tree(list(range(jm.LEAF_COUNT)), thresholds)


@pytest.mark.parametrize("value", [1, 100, 4095])
def test_tree_goes_left_on_tie(value):
    features = [value] + [0] * 15
    for path in range(jm.LEAF_COUNT):
        tree = steering_tree(path, value)
        assert jm.leaf_index(tree, features) == path
        assert jm.leaf_sum([tree], features) == path
    assert jm.leaf_index(flat_tree(), [0] * 16) == 0


def test_tree_reads_each_node_feature():
    nodes = [(n % 16, 10) for n in range(jm.NODE_COUNT)]
    tree = jm.Tree(nodes, list(range(jm.LEAF_COUNT)))
    features = [0] * 16
    features[0] = 11
    features[2] = 11
    features[6] = 10
    features[13] = 11
    features[12] = 11  # node 28, on the path at depth 5 only
    features[14] = 4095
    assert jm.leaf_index(tree, features) == 0b11011 >> (5 - jm.TREE_DEPTH)


def test_tree_layout():
    leaves = [-1] + [0] * (jm.LEAF_COUNT - 2) + [0x7FFF]
    tree = flat_tree(leaves, [0x123] + [0] * (jm.NODE_COUNT - 1), feature=0xA)
    word = tree.pack()
    assert word & 0xFFFF == 0xA123
    assert word >> 16 & 0xFFFF == 0xA000
    assert word >> (16 * jm.NODE_COUNT) & 0xFFFF == 0xFFFF
    assert word >> (jm.TREE_BITS - 16) == 0x7FFF
    assert word < 1 << jm.TREE_BITS
    assert jm.Tree.unpack(word) == tree


def test_candidate_layout():
    candidate = plain_grid([0] * 16, [0] * 4 + [0x2AB] + [0] * 4, overflow=[24], veto=0x101, position=0x1FE)
    word = candidate.pack()
    assert word >> 120 & 0x3FF == 0x2AB
    assert word >> 250 & 0x1FFFFFF == 1 << 24
    assert word >> 275 & 0x1FF == 0x101
    assert word >> 284 == 0x1FE
    assert jm.Candidate.unpack(word) == candidate


# ROUNDING AND CLAMPS

@pytest.mark.parametrize("subtracted, total, energy", [
    (10, 2, 11), (10, 1, 10), (10, 6, 12), (10, -2, 10), (10, -3, 9), (10, -6, 9),
    (0, -2, 0), (0, -3, 0), (0, -0x8000 * 24, 0),
    (0, 4 * 16383 - 2, 16383), (0, 4 * 16383 + 2, 16383), (9207, 0x7FFF * 24, 16383),
])
def test_round_half_up_and_clamp(subtracted, total, energy):
    assert jm.round_energy(subtracted, total) == energy


# INPUT RULES

def run_input(events):
    stage = jm.InputStage()
    length = max(events) + 1
    trace = []
    for cycle in range(length):
        valid, first = events.get(cycle, (False, False))
        trace.append(stage.sample(valid, first))
    return trace


@pytest.mark.parametrize("gap, accepted", [(23, False), (24, True), (25, True)])
def test_mark_spacing(gap, accepted):
    trace = run_input({0: (True, True), gap: (True, True), gap + 1: (True, False)})
    second = trace[gap]
    if accepted:
        assert (second.tile, second.mark, second.events) == (0, True, set())
        assert trace[gap + 1].tile == 1 and not trace[gap + 1].mark
    else:
        assert (second.tile, second.events) == (None, {"EARLY_MARK"})
        assert trace[gap + 1].tile is None and not trace[gap + 1].events


def test_early_mark_drops_until_next_accepted_mark():
    events = {0: (False, True), 10: (False, True), 12: (True, False), 20: (True, False), 24: (True, True)}
    trace = run_input(events)
    assert trace[10].events == {"EARLY_MARK"}
    assert trace[12].tile is None and trace[20].tile is None
    assert not trace[12].events and not trace[20].events
    assert (trace[24].tile, trace[24].mark) == (0, True)


def test_seventeenth_candidate():
    trace = run_input({cycle: (True, cycle == 0) for cycle in range(18)})
    assert [a.tile for a in trace[:16]] == list(range(16))
    assert [a.mark for a in trace[:2]] == [True, False]
    assert trace[16].tile is None and trace[16].events == {"EXTRA_CANDIDATE"}
    assert trace[17].events == {"EXTRA_CANDIDATE"}


def test_candidate_before_any_mark():
    trace = run_input({0: (True, False), 3: (True, True)})
    assert trace[0].tile is None and trace[0].events == {"NO_MARK"}
    assert (trace[3].tile, trace[3].mark, trace[3].events) == (0, True, set())


def test_mark_without_candidate():
    trace = run_input({0: (False, True), 3: (True, False), 5: (True, False), 30: (False, True), 31: (True, False)})
    assert not trace[0].events and trace[0].tile is None
    assert (trace[3].tile, trace[3].mark) == (3, True)
    assert (trace[5].tile, trace[5].mark) == (5, False)
    assert (trace[31].tile, trace[31].mark) == (1, True)


# BLOCK

def small_ensembles():
    zero = [flat_tree([0] * jm.LEAF_COUNT)] * jm.TREE_COUNT
    four = [flat_tree([4] * jm.LEAF_COUNT)] * jm.TREE_COUNT
    return zero, four


def test_results_after_35_cycles_in_order():
    block = jm.Block()
    zero, _ = small_ensembles()
    block.load_ensemble(0, zero)
    candidates = [plain_grid([0] * 16, [k] * 9, position=k) for k in range(3)]
    outputs = []
    for cycle in range(60):
        candidate = candidates[cycle - 5] if 5 <= cycle < 8 else None
        outputs.append(block.step(candidate, first=cycle == 5))
    launched = [(cycle, result) for cycle, result in enumerate(outputs) if result]
    assert [cycle for cycle, _ in launched] == [40, 41, 42]
    assert [r.pack() for _, r in launched] == [1 << 24 | 1 << 23, 1 << 23 | 1 << 14 | 9, 1 << 23 | 2 << 14 | 18]


def test_core_reset_clears_results_and_marks():
    block = jm.Block()
    block.load_ensemble(0, small_ensembles()[0])
    candidate = plain_grid([0] * 16, [0] * 9)
    block.step(candidate, first=True)
    block.step(None, rst_n=False)
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0b10000
    outputs = [block.step(candidate) for _ in range(40)]
    assert not any(outputs)
    assert block.bus.error == 1 << jm.ERROR_BITS["NO_MARK"]


def test_ensemble_in_use_and_switch_at_idle():
    block = jm.Block()
    zero, four = small_ensembles()
    block.load_ensemble(0, zero)
    block.load_ensemble(1, four)
    candidate = plain_grid([0] * 16, [0] * 9)
    block.step(candidate, first=True)
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.OKAY
    for _ in range(25):
        block.step()
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0b1010
    block.step()
    block.step(candidate, first=True)
    assert block.log[-1] == (27, 0, 1)
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0b1001


# AHB SLAVE AND LOAD

def write_word(bus, tree, word, value):
    responses = []
    for lane in range(8 * word, 8 * word + 8):
        responses.append(bus.write(jm.TREE_BASE + jm.TREE_STRIDE * tree + 4 * lane, value >> (32 * lane) & 0xFFFFFFFF))
    return responses


# Lanes past the last of the depth exist only below depth 5.
PAST_LAST_LANE = [0x1000 + 4 * jm.LANE_COUNT] if jm.LANE_COUNT < 32 else []


def test_register_map():
    bus = jm.Block().bus
    assert bus.read(jm.ID_ADDRESS) == (jm.OKAY, DEPTH_SIZES[jm.TREE_DEPTH][-1])
    assert bus.read(0x1000 + 128 * 23 + 4 * (jm.LANE_COUNT - 1)) == (jm.OKAY, 0)
    for address in [0x010, 0x002, 0x1000 + 128 * 24, 0x1FFC, 0xFFFC] + PAST_LAST_LANE:
        assert bus.read(address) == (jm.ERROR, 0)
    assert bus.read(jm.CTRL_ADDRESS, size=1) == (jm.ERROR, 0)
    assert bus.error == 0
    assert bus.write(jm.ID_ADDRESS, 0) == jm.OKAY
    assert bus.write(jm.STATUS_ADDRESS, 0x1F) == jm.OKAY
    assert bus.error == 0


@pytest.mark.parametrize("address, size", [(jm.CTRL_ADDRESS, 0), (jm.TREE_BASE, 1), (0x010, 2), (0x1C00, 2),
                                           (0x1FFC, 2), (0x1001, 2)] + [(a, 2) for a in PAST_LAST_LANE])
def test_refused_write_changes_nothing(address, size):
    bus = jm.Block().bus
    assert bus.write(address, 0xFFFFFFFF, size) == jm.ERROR
    assert bus.active == 0 and bus.staging == [[None] * 8] * 2
    assert bus.error == 0b1000
    assert bus.write(jm.ERROR_ADDRESS, 0b1000) == jm.OKAY
    assert bus.error == 0


def test_commit_lands_in_standby_at_idle():
    block = jm.Block()
    half = jm.LEAF_COUNT // 2
    tree = flat_tree(list(range(-half, half)), list(range(jm.NODE_COUNT)), feature=3)
    word = tree.pack()
    last = jm.RAM_COUNT - 1
    assert write_word(block.bus, 5, last, word) == [jm.OKAY] * 8
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0b100
    block.step()
    assert block.ram[1][5][8 * last:] == [word >> (32 * l) & 0xFFFFFFFF for l in range(8 * last, jm.LANE_COUNT)]
    assert block.ram[1][5][:8 * last] == [None] * (8 * last) and block.ram[0][5] == [None] * jm.LANE_COUNT
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0


def test_both_buffers_full_and_active_change_refused():
    block = jm.Block()
    block.load_ensemble(0, small_ensembles()[0])
    block.step(plain_grid([0] * 16, [0] * 9), first=True)
    last = jm.RAM_COUNT - 1
    assert write_word(block.bus, 0, 0, 1) == [jm.OKAY] * 8
    assert write_word(block.bus, 0, last, 2 << (256 * last)) == [jm.OKAY] * 8
    assert block.bus.write(jm.TREE_BASE + 128, 3) == jm.ERROR
    assert block.bus.error == 0b1000
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.ERROR
    assert block.bus.write(jm.CTRL_ADDRESS, 0) == jm.OKAY
    assert block.bus.active == 0
    for _ in range(26):
        block.step()
    assert block.ram[1][0][0] is None
    block.step()
    assert block.ram[1][0] == [1, 0, 0, 0, 0, 0, 0, 0] + [None] * (jm.LANE_COUNT - 8)
    assert block.bus.write(jm.TREE_BASE + 128, 3) == jm.OKAY
    block.step()
    assert block.ram[1][0][8 * last] == 2
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.OKAY


def test_switch_commit_and_candidate_at_one_idle_edge():
    block = jm.Block()
    zero, four = small_ensembles()
    block.load_ensemble(0, zero)
    block.load_ensemble(1, four)
    candidate = plain_grid([0] * 16, [0] * 9)
    block.step(candidate, first=True)
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.OKAY
    assert write_word(block.bus, 2, 0, 7) == [jm.OKAY] * 8
    for _ in range(26):
        block.step()
    assert block.in_use == 0 and block.ram[0][2][0] == 0
    block.step(candidate, first=True)
    assert block.log[-1] == (27, 0, 1)
    assert block.ram[0][2][0] == 7 and block.ram[1][2][0] == 0


def test_fabric_reset_drops_pending_commit():
    block = jm.Block()
    block.load_ensemble(0, small_ensembles()[0])
    block.step(plain_grid([0] * 16, [0] * 9), first=True)
    write_word(block.bus, 1, 0, 9)
    block.bus.write(jm.CTRL_ADDRESS, 0)
    block.bus.reset()
    for _ in range(30):
        block.step()
    assert block.ram[1][1] == [None] * jm.LANE_COUNT
    assert block.bus.read(jm.STATUS_ADDRESS)[1] == 0


def lane_address(tree, lane):
    return jm.TREE_BASE + jm.TREE_STRIDE * tree + 4 * lane


def test_refused_lane_keeps_its_word_from_committing():
    block = jm.Block()
    block.load_ensemble(0, small_ensembles()[0])
    block.step(plain_grid([0] * 16, [0] * 9), first=True)
    last = jm.RAM_COUNT - 1
    assert write_word(block.bus, 0, 0, 1) == [jm.OKAY] * 8
    assert write_word(block.bus, 0, last, 2 << (256 * last)) == [jm.OKAY] * 8
    for lane in range(4):
        assert block.bus.write(lane_address(1, lane), 0x10 + lane) == jm.ERROR
    for _ in range(27):
        block.step()
    assert block.bus.pending[0] is None and block.bus.pending[1] is not None
    for lane in range(4, 7):
        assert block.bus.write(lane_address(1, lane), 0x10 + lane) == jm.OKAY
    assert block.bus.write(lane_address(1, 7), 0x17) == jm.ERROR
    assert block.bus.pending[0] is None
    for lane in range(4):
        assert block.bus.write(lane_address(1, lane), 0x10 + lane) == jm.OKAY
    assert block.bus.write(lane_address(1, 7), 0x17) == jm.OKAY
    block.step()
    block.step()
    assert block.ram[1][1][:8] == [0x10 + lane for lane in range(8)]


def test_lane_of_another_word_restarts_the_word():
    bus = jm.Block().bus
    for lane in range(7):
        assert bus.write(lane_address(2, lane), lane) == jm.OKAY
    assert bus.write(lane_address(4, 3), 3) == jm.OKAY
    assert bus.write(lane_address(2, 7), 7) == jm.ERROR
    assert bus.write(lane_address(4, 15), 7) == jm.ERROR
    assert bus.pending == [None, None]


def test_fabric_reset_alone_keeps_ensemble_in_use():
    block = jm.Block()
    block.load_ensemble(1, small_ensembles()[1])
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.OKAY
    block.step()
    assert block.in_use == 1
    block.bus.reset()
    assert block.bus.read(jm.CTRL_ADDRESS)[1] == 1
    block.step()
    assert block.in_use == 1
    block.step(rst_n=False)
    block.bus.reset()
    assert block.bus.read(jm.CTRL_ADDRESS)[1] == 0


def test_loaded_ensemble_calibrates_like_the_function():
    candidates, ensembles = gen_vectors.generate()
    block = jm.Block()
    for tree_number, tree in enumerate(ensembles[1]):
        for word in range(jm.RAM_COUNT):
            assert write_word(block.bus, tree_number, word, tree.pack()) == [jm.OKAY] * 8
            block.step()
    assert block.bus.write(jm.CTRL_ADDRESS, 1) == jm.OKAY
    block.step()
    results = []
    for index, candidate in enumerate(candidates):
        first = index % 16 == 0
        results.append(block.step(candidate, first=first))
        if index % 16 == 15:
            for _ in range(8):
                results.append(block.step())
    for _ in range(40):
        results.append(block.step())
    launched = [r for r in results if r]
    expected = [jm.calibrate(c, ensembles[1]) for c in candidates]
    assert [r.pack() & 0xFFFFFF for r in launched] == [r.pack() for r in expected]
    assert [r.mark for r in launched] == [i % 16 == 0 for i in range(64)]


# VECTORS

def read_hex(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    assert not any(line.startswith("//") for line in lines[1:])
    return [int(line, 16) for line in lines[1:]], {len(line) for line in lines[1:]}


def test_vectors_are_current(tmp_path):
    gen_vectors.write_vectors(tmp_path)
    for name in VECTOR_FILES:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), name


def test_vectors_agree_with_their_own_fields():
    words, widths = read_hex("ensemble.hex")
    assert len(words) == 48 and widths == {64 * jm.RAM_COUNT}
    assert all(word >> jm.TREE_BITS == 0 for word in words)
    ensembles = [[jm.Tree.unpack(w) for w in words[:24]], [jm.Tree.unpack(w) for w in words[24:]]]
    words, widths = read_hex("candidates.hex")
    assert len(words) == 64 and widths == {74}
    candidates = [jm.Candidate.unpack(w) for w in words]
    for number, trees in enumerate(ensembles):
        expected, widths = read_hex(f"expected_e{number}.hex")
        assert widths == {8}
        assert expected == [jm.calibrate(c, trees).pack() for c in candidates]


def test_vectors_meet_every_goal():
    candidates, ensembles = gen_vectors.generate()
    assert all(gen_vectors.coverage(candidates, ensembles).values())


# Each wrong model below must change at least one expected line.

LEAF_INDEX = jm.leaf_index
FEATURES = jm.features
REGION_VALUES = jm.region_values
ROUND_ENERGY = jm.round_energy

def median_high(ring):
    ordered = sorted(ring)
    return (ordered[8] + ordered[9]) // 2


def median_low(ring):
    ordered = sorted(ring)
    return (ordered[6] + ordered[7]) // 2


def median_ceiling(ring):
    ordered = sorted(ring)
    return (ordered[7] + ordered[8] + 1) // 2


def leaf_index_strict(tree, features):
    node = 0
    index = 0
    for _ in range(jm.TREE_DEPTH):
        feature, threshold = tree.nodes[node]
        right = int(features[feature] >= threshold)
        index = index << 1 | right
        node = 2 * node + 1 + right
    return index


def leaf_index_reversed(tree, features):
    index = LEAF_INDEX(tree, features)
    return int(f"{index:0{jm.TREE_DEPTH}b}"[::-1], 2)


def leaf_index_children_swapped(tree, features):
    node = 0
    for _ in range(jm.TREE_DEPTH):
        feature, threshold = tree.nodes[node]
        node = 2 * node + 1 + int(features[feature] <= threshold)
    return node - jm.NODE_COUNT


def leaf_index_threshold_even(tree, features):
    even = jm.Tree([(feature, threshold & ~1) for feature, threshold in tree.nodes], tree.leaves)
    return LEAF_INDEX(even, features)


def wrapped_features(values, veto, position):
    return [v & 0xFFF for v in jm.raw_features(values, veto, position)]


def side_rows_all(values, veto, position):
    features = FEATURES(values, veto, position)
    features[12] = jm.saturate(jm.area_sum(values, range(5), (0, 4)))
    return features


def centre_in_maximum(values, veto, position):
    features = FEATURES(values, veto, position)
    features[4] = max(values[i] for i in jm.CORE)
    return features


def count_at_or_above(values, veto, position):
    features = FEATURES(values, veto, position)
    density = features[2]
    features[13] = sum(1 for i in jm.CORE if values[i] >= density)
    return features


def ring_overflow_ignored(candidate):
    values = REGION_VALUES(candidate)
    for index in jm.RING:
        values[index] = candidate.energy[index]
    return values


def truncate(subtracted, total):
    return min(max((4 * subtracted + total) // 4, 0), jm.ENERGY_MAX)


def wrap_energy(subtracted, total):
    return max((4 * subtracted + total + 2) // 4, 0) & 0x3FFF


def unclamped_subtraction(core_sum, density):
    return (core_sum - 9 * density) & 0x3FFF


def unsigned_leaves(trees, features):
    return sum(tree.leaves[jm.leaf_index(tree, features)] & 0xFFFF for tree in trees)


def low_limit(feature):
    def lowered(values, veto, position):
        features = FEATURES(values, veto, position)
        features[feature] = min(features[feature], jm.FEATURE_MAX - 1)
        return features
    return lowered


def subtraction_13_bits(subtracted, total):
    return ROUND_ENERGY(subtracted & 0x1FFF, total)


MUTANTS = {
    "median s[8] and s[9]": ("pileup_density", median_high),
    "median s[6] and s[7]": ("pileup_density", median_low),
    "median rounded up": ("pileup_density", median_ceiling),
    "strict compare": ("leaf_index", leaf_index_strict),
    "leaf index reversed": ("leaf_index", leaf_index_reversed),
    "children swapped": ("leaf_index", leaf_index_children_swapped),
    "threshold bit 0 lost": ("leaf_index", leaf_index_threshold_even),
    "features wrap": ("features", wrapped_features),
    "features unsaturated": ("features", jm.raw_features),
    "side columns in every row": ("features", side_rows_all),
    "centre in neighbour maximum": ("features", centre_in_maximum),
    "core count at or above": ("features", count_at_or_above),
    "ring overflow ignored": ("region_values", ring_overflow_ignored),
    "rounding truncates": ("round_energy", truncate),
    "energy wraps": ("round_energy", wrap_energy),
    "subtraction wraps": ("subtracted_energy", unclamped_subtraction),
    "leaves unsigned": ("leaf_sum", unsigned_leaves),
    "subtracted energy summed in 13 bits": ("round_energy", subtraction_13_bits),
}
MUTANTS.update({f"f{feature} limited to 4094": ("features", low_limit(feature))
                for feature in gen_vectors.SATURATING})


@pytest.fixture(scope="module")
def generated():
    return gen_vectors.generate()


@pytest.mark.parametrize("name", MUTANTS)
def test_vectors_catch_wrong_model(name, generated, monkeypatch):
    candidates, ensembles = generated
    reference = [[jm.calibrate(c, trees).pack() for c in candidates] for trees in ensembles]
    attribute, replacement = MUTANTS[name]
    monkeypatch.setattr(jm, attribute, replacement)
    mutated = [[jm.calibrate(c, trees).pack() for c in candidates] for trees in ensembles]
    assert mutated != reference
