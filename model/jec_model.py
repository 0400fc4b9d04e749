from dataclasses import dataclass, field, replace

# SIZES

TREE_DEPTH = 4
TREE_COUNT = 24
NODE_COUNT = (1 << TREE_DEPTH) - 1
LEAF_COUNT = 1 << TREE_DEPTH
TREE_BITS = 16 * (NODE_COUNT + LEAF_COUNT)
RAM_COUNT = (TREE_BITS + 255) // 256
LANE_COUNT = 8 * RAM_COUNT
TILE_COUNT = 16
LATENCY = 35
MARK_SPACING = 24
IDLE_AFTER = 27  # rotation stops after edge c + 26 of the last candidate

REGION_MAX = 1023
FEATURE_MAX = 4095
ENERGY_MAX = 16383

RING = [5 * r + c for r in range(5) for c in range(5) if r in (0, 4) or c in (0, 4)]
CORE = [5 * r + c for r in range(1, 4) for c in range(1, 4)]
CENTRE = 12
AROUND_CENTRE = [i for i in CORE if i != CENTRE]


# CANDIDATE AND RESULT

@dataclass(frozen=True)
class Candidate:
    energy: tuple  # 25 regions, row-major
    overflow: int = 0
    veto: int = 0
    position: int = 0

    def pack(self):
        word = 0
        for index, value in enumerate(self.energy):
            word |= value << (10 * index)
        return word | self.overflow << 250 | self.veto << 275 | self.position << 284

    @classmethod
    def unpack(cls, word):
        energy = tuple(word >> (10 * i) & 0x3FF for i in range(25))
        return cls(energy, word >> 250 & 0x1FFFFFF, word >> 275 & 0x1FF, word >> 284 & 0x1FF)


@dataclass(frozen=True)
class Result:
    tau: bool
    position: int
    energy: int
    mark: bool = False

    def pack(self):
        return self.mark << 24 | self.tau << 23 | self.position << 14 | self.energy


# TREES

@dataclass
class Tree:
    nodes: list  # (feature, threshold) of node 0 to NODE_COUNT - 1
    leaves: list  # signed, quarter GeV

    def pack(self):
        word = 0
        for index, (feature, threshold) in enumerate(self.nodes):
            word |= (feature << 12 | threshold) << (16 * index)
        for index, leaf in enumerate(self.leaves):
            word |= (leaf & 0xFFFF) << (16 * (NODE_COUNT + index))
        return word

    @classmethod
    def unpack(cls, word):
        fields = [word >> (16 * i) & 0xFFFF for i in range(NODE_COUNT + LEAF_COUNT)]
        nodes = [(f >> 12, f & 0xFFF) for f in fields[:NODE_COUNT]]
        leaves = [f - 0x10000 if f & 0x8000 else f for f in fields[NODE_COUNT:]]
        return cls(nodes, leaves)


def node_decisions(tree, features):
    return [int(features[feature] > threshold) for feature, threshold in tree.nodes]


def leaf_index(tree, features):
    decisions = node_decisions(tree, features)
    node = 0
    index = 0
    for _ in range(TREE_DEPTH):
        right = decisions[node]
        index = index << 1 | right
        node = 2 * node + 1 + right
    return index


def leaf_sum(trees, features):
    return sum(tree.leaves[leaf_index(tree, features)] for tree in trees)


# TILE FUNCTION

def region_values(candidate):
    return [REGION_MAX if candidate.overflow >> i & 1 else candidate.energy[i] for i in range(25)]


def pileup_density(ring):
    ordered = sorted(ring)
    return (ordered[7] + ordered[8]) // 2


def subtracted_energy(core_sum, density):
    return max(0, core_sum - 9 * density)


def saturate(value):
    return min(value, FEATURE_MAX)


def area_sum(values, rows, columns):
    return sum(values[5 * r + c] for r in rows for c in columns)


def raw_features(values, veto, position):
    ring = [values[i] for i in RING]
    core = [values[i] for i in CORE]
    density = pileup_density(ring)
    core_sum = sum(core)
    return [
        subtracted_energy(core_sum, density),
        core_sum,
        density,
        values[CENTRE],
        max(values[i] for i in AROUND_CENTRE),
        sum(ring),
        sum(values),
        area_sum(values, (1, 2), (1, 2)),
        area_sum(values, (1, 2), (2, 3)),
        area_sum(values, (2, 3), (1, 2)),
        area_sum(values, (2, 3), (2, 3)),
        area_sum(values, (0, 4), range(5)),
        area_sum(values, (1, 2, 3), (0, 4)),
        sum(1 for value in core if value > density),
        bin(veto).count("1"),
        position,
    ]


def features(values, veto, position):
    return [saturate(value) for value in raw_features(values, veto, position)]


def round_energy(subtracted, total):
    energy = (4 * subtracted + total + 2) // 4
    return min(max(energy, 0), ENERGY_MAX)


def calibrate(candidate, trees):
    values = region_values(candidate)
    density = pileup_density([values[i] for i in RING])
    subtracted = subtracted_energy(sum(values[i] for i in CORE), density)
    feature_values = features(values, candidate.veto, candidate.position)
    energy = round_energy(subtracted, leaf_sum(trees, feature_values))
    if any(candidate.overflow >> i & 1 for i in CORE):
        energy = ENERGY_MAX
    return Result(candidate.veto == 0, candidate.position, energy)


# INPUT RULES

ERROR_BITS = {"EXTRA_CANDIDATE": 0, "EARLY_MARK": 1, "NO_MARK": 2, "REFUSED_WRITE": 3}


@dataclass
class Admission:
    tile: int = None  # None when the candidate is dropped or absent
    mark: bool = False
    events: set = field(default_factory=set)


class InputStage:
    def __init__(self):
        self.reset()

    def reset(self):
        self.cycle = 0
        self.last_mark = None
        self.dropping = False
        self.mark_due = False

    def sample(self, valid, first):
        admission = Admission()

        if first:
            if self.last_mark is None or self.cycle - self.last_mark >= MARK_SPACING:
                self.last_mark = self.cycle
                self.dropping = False
                self.mark_due = True
            else:
                admission.events.add("EARLY_MARK")
                self.dropping = True

        if valid:
            if self.last_mark is None:
                admission.events.add("NO_MARK")
            elif not self.dropping:
                slot = self.cycle - self.last_mark
                if slot < TILE_COUNT:
                    admission.tile = slot
                    admission.mark = self.mark_due
                    self.mark_due = False
                else:
                    admission.events.add("EXTRA_CANDIDATE")

        self.cycle += 1
        return admission


# BLOCK

# The core side is modelled edge by edge and the AHB side transfer by
# transfer, with no synchronizer delay between them. A design may let
# IN_USE, BUSY, CORE_RESET and the core ERROR flags lag, serve a commit some
# idle cycles later than here, and end BUSY up to 31 cycles after the last
# candidate instead of 27. Checks against this model must allow for that.

class Block:
    def __init__(self, idle_after=IDLE_AFTER):
        self.idle_after = idle_after
        self.ram = [[[None] * LANE_COUNT for _ in range(TREE_COUNT)] for _ in range(2)]
        self.in_use = 0
        self.in_reset = False
        self.bus = AhbSlave(self)
        self.input = InputStage()
        self.cycle = 0
        self.last_accept = None
        self.results = {}
        self.log = []  # (edge, tile, ensemble) of every accepted candidate

    def load_ensemble(self, ensemble, trees):
        for index, tree in enumerate(trees):
            word = tree.pack()
            self.ram[ensemble][index] = [word >> (32 * l) & 0xFFFFFFFF for l in range(LANE_COUNT)]

    def trees(self, ensemble):
        trees = []
        for lanes in self.ram[ensemble]:
            if None in lanes:
                raise ValueError("tree word with undefined lanes")
            trees.append(Tree.unpack(sum(lane << (32 * l) for l, lane in enumerate(lanes))))
        return trees

    @property
    def idle(self):
        return self.last_accept is None or self.cycle - self.last_accept >= self.idle_after

    def step(self, candidate=None, first=False, rst_n=True):
        if not rst_n:
            self.input.reset()
            self.results.clear()
            self.last_accept = None
            self.in_use = self.bus.active
            self.in_reset = True
            self.cycle += 1
            return None
        self.in_reset = False

        # ensemble switch ahead of the commit write
        if self.idle:
            self.in_use = self.bus.active
            self.bus.serve_commit()

        admission = self.input.sample(candidate is not None, first)
        for name in admission.events:
            self.bus.error |= 1 << ERROR_BITS[name]
        if admission.tile is not None:
            result = calibrate(candidate, self.trees(self.in_use))
            self.results[self.cycle + LATENCY] = replace(result, mark=admission.mark)
            self.last_accept = self.cycle
            self.log.append((self.cycle, admission.tile, self.in_use))

        launched = self.results.pop(self.cycle, None)
        self.cycle += 1
        return launched


# AHB SLAVE

WORD = 2
OKAY = "OKAY"
ERROR = "ERROR"

ID_VALUE = 0x4A450100 | TREE_DEPTH
ID_ADDRESS = 0x000
CTRL_ADDRESS = 0x004
STATUS_ADDRESS = 0x008
ERROR_ADDRESS = 0x00C
TREE_BASE = 0x1000
TREE_STRIDE = 128


def tree_lane(address):
    offset = address - TREE_BASE
    if offset < 0 or offset % 4 or offset // TREE_STRIDE >= TREE_COUNT:
        return None
    lane = offset % TREE_STRIDE // 4
    if lane >= LANE_COUNT:
        return None
    return offset // TREE_STRIDE, lane


class AhbSlave:
    def __init__(self, block):
        self.block = block
        self.staging = [[None] * 8 for _ in range(2)]  # no reset
        self.reset()

    def reset(self):
        # A fabric reset alone keeps the ensemble that the core is using
        block = self.block
        self.active = 0 if block.in_reset else block.in_use
        self.error = 0
        self.pending = [None, None]
        self.fill = 0
        self.serve = 0
        self.word = None  # (tree, word) of the lanes accepted since the last commit
        self.accepted = set()

    @property
    def commit_pending(self):
        return self.pending != [None, None]

    def status(self):
        block = self.block
        busy = not block.in_reset and not block.idle
        return (block.in_use
                | (self.active != block.in_use) << 1
                | self.commit_pending << 2
                | busy << 3
                | block.in_reset << 4)

    def mapped(self, address):
        registers = (ID_ADDRESS, CTRL_ADDRESS, STATUS_ADDRESS, ERROR_ADDRESS)
        return address in registers or tree_lane(address) is not None

    def read(self, address, size=WORD):
        if size != WORD or not self.mapped(address):
            return ERROR, 0
        value = {
            ID_ADDRESS: ID_VALUE,
            CTRL_ADDRESS: self.active,
            STATUS_ADDRESS: self.status(),
            ERROR_ADDRESS: self.error,
        }.get(address, 0)
        return OKAY, value

    def refuse(self):
        self.error |= 1 << ERROR_BITS["REFUSED_WRITE"]
        return ERROR

    def write(self, address, data, size=WORD):
        if size != WORD or not self.mapped(address):
            return self.refuse()

        if address == CTRL_ADDRESS:
            active = data & 1
            if active != self.active and self.commit_pending:
                return self.refuse()
            self.active = active
        elif address == ERROR_ADDRESS:
            self.error &= ~data & 0xF
        elif address not in (ID_ADDRESS, STATUS_ADDRESS):
            tree, lane = tree_lane(address)
            buffer = self.fill
            if self.pending[buffer] is not None:
                return self.refuse()
            word = (tree, lane // 8)
            if lane % 8 == 7:
                if self.word != word or self.accepted != set(range(7)):
                    return self.refuse()
                self.staging[buffer][7] = data & 0xFFFFFFFF
                self.pending[buffer] = (1 - self.active, tree, lane // 8, self.staging[buffer])
                self.staging[buffer] = [None] * 8
                self.fill ^= 1
                self.word = None
                self.accepted = set()
            else:
                if self.word != word:
                    self.word = word
                    self.accepted = set()
                self.accepted.add(lane % 8)
                self.staging[buffer][lane % 8] = data & 0xFFFFFFFF
        return OKAY

    def serve_commit(self):
        commit = self.pending[self.serve]
        if commit is None:
            return
        ensemble, tree, word, lanes = commit
        if ensemble == self.block.in_use:
            raise AssertionError("commit into the ensemble in use")
        self.block.ram[ensemble][tree][8 * word:8 * word + 8] = lanes
        self.pending[self.serve] = None
        self.serve ^= 1
