# ============================================================================
# nlsolver_model.py : bit-exact reference model of nlsolver
# ============================================================================

from dataclasses import dataclass, field

WIDTH = 24
LOW = -(1 << (WIDTH - 1))
HIGH = (1 << (WIDTH - 1)) - 1
ONE_Q16 = 1 << 16
SEGMENTS = 64
ELEMENTS = 3


# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat(x):
    return min(max(x, LOW), HIGH)


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def wrap(x):
    return signed(x, 48)


# ----------------------------------------------------------------------------
# Reciprocal and scaled multiply
# ----------------------------------------------------------------------------

def seed(j):
    c = 129 + 2 * j
    return ((1 << 19) + c) // (2 * c)


SEEDS = tuple(seed(j) for j in range(64))


def recip(d):
    """Return the pair (Q, s) for a positive Q7.16 pivot d."""
    if not 0 < d <= HIGH:
        raise ValueError(f"pivot {d} outside 1 .. 2^23-1")
    s = WIDTH - d.bit_length()
    m = d << s
    j = (m >> 17) & 63
    y = SEEDS[j] << 12
    for _ in range(2):
        t = (m * y) >> 24
        e = (1 << 23) - t
        y = (y * e) >> 22
    return min(y, HIGH), s


def mulp(x, p):
    q, s = p
    return sat(rnd(x * q, 26 - s))


# ----------------------------------------------------------------------------
# Segment search
# ----------------------------------------------------------------------------

def search(currents, count, i):
    """Six-probe search over the breakpoint currents of one element."""
    k = 0
    for b in range(5, -1, -1):
        p = k + (1 << b)
        if p < count and currents[p] <= i:
            k = p
    return k


# ----------------------------------------------------------------------------
# Group data
# ----------------------------------------------------------------------------

@dataclass
class Table:
    """Segment table of one element: I_k (Q3.20), R_k (Q7.16), V_k (Q7.24)."""
    current: list
    slope: list
    voltage: list


def z_matrix(z11, z22, z33, z12, z13, z23):
    return [[z11, z12, z13],
            [z12, z22, z23],
            [z13, z23, z33]]


def present(mask, e):
    return (mask >> e) & 1 == 1


# ----------------------------------------------------------------------------
# Jacobian and residual
# ----------------------------------------------------------------------------

def jacobian(z, slopes, mask):
    a = [[0] * ELEMENTS for _ in range(ELEMENTS)]
    for e in range(ELEMENTS):
        for f in range(ELEMENTS):
            both = present(mask, e) and present(mask, f)
            if e == f:
                a[e][e] = sat(z[e][e] + slopes[e]) if both else ONE_Q16
            else:
                a[e][f] = z[e][f] if both else 0
    return a


def residual(v, z, mask, i, segment_current, segment_slope, segment_voltage):
    r = [0] * ELEMENTS
    for e in range(ELEMENTS):
        if not present(mask, e):
            continue
        acc = v[e] << 16
        for f in range(ELEMENTS):
            if present(mask, f):
                acc -= z[e][f] * i[f]
        acc -= segment_voltage[e] << 12
        acc -= segment_slope[e] * i[e]
        acc += segment_slope[e] * segment_current[e]
        r[e] = sat(rnd(wrap(acc), 20))
    return r


# ----------------------------------------------------------------------------
# Factorization
# ----------------------------------------------------------------------------

@dataclass
class Factors:
    pivot: list = field(default_factory=lambda: [None] * ELEMENTS)
    recip: list = field(default_factory=lambda: [None] * ELEMENTS)
    l21: int = None
    l31: int = None
    l32: int = None
    t32: int = None
    failed: int = None


def pivot_fails(d, e, mask, pivmin):
    return present(mask, e) and d <= pivmin


def factor(a, mask, pivmin):
    """LDL-transpose of A. Stops at the first failing pivot (Factors.failed)."""
    out = Factors()

    d1 = a[0][0]
    out.pivot[0] = d1
    if pivot_fails(d1, 0, mask, pivmin):
        out.failed = 0
        return out
    p1 = recip(d1)
    out.recip[0] = p1
    out.l21 = mulp(a[1][0], p1)
    out.l31 = mulp(a[2][0], p1)

    d2 = sat(rnd(wrap((a[1][1] << 20) - out.l21 * a[1][0]), 20))
    out.pivot[1] = d2
    if pivot_fails(d2, 1, mask, pivmin):
        out.failed = 1
        return out
    p2 = recip(d2)
    out.recip[1] = p2
    out.t32 = sat(rnd(wrap((a[2][1] << 20) - out.l31 * a[1][0]), 20))
    out.l32 = mulp(out.t32, p2)

    d3 = sat(rnd(wrap((a[2][2] << 20) - out.l31 * a[2][0]
                      - out.l32 * out.t32), 20))
    out.pivot[2] = d3
    if pivot_fails(d3, 2, mask, pivmin):
        out.failed = 2
        return out
    out.recip[2] = recip(d3)
    return out


# ----------------------------------------------------------------------------
# Substitution
# ----------------------------------------------------------------------------

def substitute(r, factors):
    """Return (y, z, x): forward result, scaled result and the step in Q3.20."""
    l21 = factors.l21
    l31 = factors.l31
    l32 = factors.l32

    y1 = r[0]
    y2 = sat(rnd(wrap((r[1] << 20) - l21 * y1), 20))
    y3 = sat(rnd(wrap((r[2] << 20) - l31 * y1 - l32 * y2), 20))
    y = [y1, y2, y3]

    z = [mulp(y[e], factors.recip[e]) for e in range(ELEMENTS)]

    x3 = z[2]
    x2 = sat(rnd(wrap((z[1] << 20) - l32 * x3), 20))
    x1 = sat(rnd(wrap((z[0] << 20) - l21 * x2 - l31 * x3), 20))
    return y, z, [x1, x2, x3]


def update(i, x, mask, clamp):
    c = clamp & ((1 << 23) - 1)
    new = list(i)
    delta = 0
    for e in range(ELEMENTS):
        if not present(mask, e):
            continue
        new[e] = min(max(i[e] + x[e], -c), c)
        delta = max(delta, abs(x[e]))
    return new, delta


# ----------------------------------------------------------------------------
# One iteration and one step of a group
# ----------------------------------------------------------------------------

@dataclass
class Iteration:
    start: list
    segment: list
    a: list
    r: list
    factors: Factors
    y: list = None
    z: list = None
    x: list = None
    currents: list = None
    delta: int = None


@dataclass
class GroupResult:
    currents: list
    held: list
    nconv: bool
    pivfail: bool
    iterations: int
    trace: list


def iterate(v, z, tables, counts, mask, i, clamp, pivmin):
    segment = [0] * ELEMENTS
    current = [0] * ELEMENTS
    slope = [0] * ELEMENTS
    voltage = [0] * ELEMENTS
    for e in range(ELEMENTS):
        if not present(mask, e):
            continue
        k = search(tables[e].current, counts[e], i[e])
        segment[e] = k
        current[e] = tables[e].current[k]
        slope[e] = tables[e].slope[k]
        voltage[e] = tables[e].voltage[k]

    a = jacobian(z, slope, mask)
    r = residual(v, z, mask, i, current, slope, voltage)
    factors = factor(a, mask, pivmin)
    step = Iteration(start=list(i), segment=segment, a=a, r=r, factors=factors)
    if factors.failed is not None:
        return step

    step.y, step.z, step.x = substitute(r, factors)
    step.currents, step.delta = update(i, step.x, mask, clamp)
    return step


def solve_group(v, z, tables, counts, mask, held, tol, clamp, pivmin, iterlim):
    """One step of one lane. v in Q3.20, z a 3x3 matrix in Q7.16."""
    mask &= 7
    if mask == 0:
        zero = [0] * ELEMENTS
        return GroupResult(zero, list(zero), False, False, 0, [])

    i = [held[e] if present(mask, e) else 0 for e in range(ELEMENTS)]
    if iterlim == 0:
        return GroupResult(list(i), list(i), True, False, 0, [])

    trace = []
    for _ in range(iterlim):
        step = iterate(v, z, tables, counts, mask, i, clamp, pivmin)
        trace.append(step)
        if step.factors.failed is not None:
            return GroupResult(list(i), [0] * ELEMENTS, True, True,
                               len(trace), trace)
        i = step.currents
        if step.delta <= tol:
            return GroupResult(list(i), list(i), False, False,
                               len(trace), trace)
    return GroupResult(list(i), list(i), True, False, len(trace), trace)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

ID_CODE = 0x4E4C
REVISION_A = 0x0A

CTRL = 0x0010
TOL = 0x0014
CLAMP = 0x0018
PIVMIN = 0x001C
STATUS = 0x0020
STEPS = 0x0024
NCSTEPS = 0x0028
FRAMERR = 0x002C
ITERCYC = 0x0030
ITERS = 0x0034
EMASK = 0x0038
SEGCNT = 0x0040
LOAD_BANK = 0x2000
ACTIVE_BANK = 0x2800
LANE_BASE = 0x4000
LANE_STRIDE = 0x1000
VOLTAGE_OFFSET = 0x0800

SETTINGS = (TOL, CLAMP, PIVMIN, EMASK, SEGCNT, SEGCNT + 4, SEGCNT + 8,
            SEGCNT + 12)


def bank_address(topology, group, word):
    return (topology << 4) | (group << 2) | word


def table_address(element, segment):
    return (element << 6) | segment


def segment_register(lane, element, segment, half):
    return LANE_BASE + LANE_STRIDE * lane + 8 * table_address(element, segment) + 4 * half


def voltage_register(lane, element, segment):
    return LANE_BASE + LANE_STRIDE * lane + VOLTAGE_OFFSET + 4 * table_address(element, segment)


def thevenin_register(topology, group, word, half, active=False):
    base = ACTIVE_BANK if active else LOAD_BANK
    return base + 8 * bank_address(topology, group, word) + 4 * half


def thevenin_words(z11, z22, z33, z12, z13, z23):
    """Bank words 0 to 2 as (first entry, second entry) pairs."""
    return ((z11, z22), (z33, z12), (z13, z23))


class ModelError(Exception):
    pass


@dataclass
class StepResult:
    beats: list
    nconv: int
    pivfail: int
    iters: int
    groups: list


class Nlsolver:
    """Register map, Thevenin banks, lane tables and step sequencing."""

    def __init__(self, lanes=4, revision=REVISION_A):
        if lanes not in (3, 4):
            raise ValueError("LANES must be 3 or 4")
        self.lanes = lanes
        self.revision = revision
        self.banks = [[[None, None] for _ in range(256)] for _ in range(2)]
        self.segment_tables = [[[None, None] for _ in range(256)]
                               for _ in range(lanes)]
        self.voltage_tables = [[None] * 256 for _ in range(lanes)]
        self.reset_core()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.enable = 0
        self.iterlim = 3
        self.tol = 0x000010
        self.clamp = 0x7FFFFF
        self.pivmin = 0x000040
        self.emask = 0
        self.segcnt = [0x00404040] * 4
        self.active = 0
        self.swap_pending = False
        self.last_nconv = 0
        self.last_pivfail = 0
        self.last_iters = 0
        self.steps = 0
        self.ncsteps = 0
        self.framerr = 0
        self.held = [[0] * ELEMENTS for _ in range(self.lanes)]
        self.frame = []
        self.frame_topology = 0
        self.running = False
        self.step_iterlim = 0
        self.result = None
        self.queue = []

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def waits(self, address, write):
        """True when the access waits for the running step to end."""
        address &= 0xFFFC
        if LOAD_BANK <= address < ACTIVE_BANK:
            return self.swap_pending
        if ACTIVE_BANK <= address < ACTIVE_BANK + 0x800:
            return self.swap_pending or not write
        if address in SETTINGS:
            return write and address != SEGCNT + 4 * self.lanes
        if LANE_BASE <= address < LANE_BASE + self.lanes * LANE_STRIDE:
            return (address & 0x0FFF) < 0x0C00
        return False

    def write(self, address, data):
        """Host write. Returns None, or a ticket if it waits for the step end."""
        return self._access(address, True, data & 0xFFFFFFFF)

    def read(self, address):
        """Host read. Returns (value, mask) now, or a ticket resolved later."""
        return self._access(address, False, 0)

    def _access(self, address, write, data):
        if self.running and (self.queue or self.waits(address, write)):
            ticket = {"address": address, "write": write, "data": data,
                      "value": None}
            self.queue.append(ticket)
            return ticket
        if write:
            self._write_now(address, data)
            return None
        return self._read_now(address)

    def _lane_window(self, address):
        offset = address - LANE_BASE
        lane = offset // LANE_STRIDE
        local = offset % LANE_STRIDE
        return lane, local

    def _write_now(self, address, data):
        address &= 0xFFFC
        if address == CTRL:
            self.enable = data & 1
            self.iterlim = (data >> 4) & 3
            if (data >> 1) & 1:
                if self.running:
                    self.swap_pending = True
                else:
                    self.active ^= 1
        elif address == TOL:
            self.tol = data & 0xFFFFFF
        elif address == CLAMP:
            self.clamp = data & 0x7FFFFF
        elif address == PIVMIN:
            self.pivmin = data & 0xFFFFFF
        elif address == EMASK:
            self.emask = data & (0xFFF if self.lanes == 4 else 0x1FF)
        elif SEGCNT <= address < SEGCNT + 16:
            lane = (address - SEGCNT) // 4
            if lane < self.lanes:
                self.segcnt[lane] = data & 0x7F7F7F
        elif LOAD_BANK <= address < ACTIVE_BANK:
            word = (address - LOAD_BANK) >> 3
            half = (address >> 2) & 1
            self.banks[self.active ^ 1][word][half] = data & 0xFFFFFF
        elif LANE_BASE <= address < LANE_BASE + 4 * LANE_STRIDE:
            lane, local = self._lane_window(address)
            if lane >= self.lanes:
                return
            if local < VOLTAGE_OFFSET:
                entry = local >> 3
                half = (local >> 2) & 1
                self.segment_tables[lane][entry][half] = data & 0xFFFFFF
            elif local < VOLTAGE_OFFSET + 0x400:
                entry = (local - VOLTAGE_OFFSET) >> 2
                self.voltage_tables[lane][entry] = data

    def _half(self, value, what):
        if value is None:
            raise ModelError(f"read of unwritten {what}")
        return signed(value, 24) & 0xFFFFFFFF

    def _read_now(self, address):
        """Return (value, mask); the mask clears bits the model cannot predict."""
        address &= 0xFFFC
        full = 0xFFFFFFFF
        if address == 0x0000:
            return (ID_CODE << 16) | (self.revision << 8) | self.lanes, full
        if address == 0x0004:
            return 0, full
        if address == CTRL:
            return self.enable | (self.iterlim << 4), full
        if address == TOL:
            return self.tol, full
        if address == CLAMP:
            return self.clamp, full
        if address == PIVMIN:
            return self.pivmin, full
        if address == STATUS:
            value = (self.active | (int(self.swap_pending) << 1)
                     | (int(self.running) << 2) | (self.last_nconv << 4)
                     | (self.last_pivfail << 8))
            return value, full
        if address == STEPS:
            return self.steps & full, full
        if address == NCSTEPS:
            return self.ncsteps & full, full
        if address == FRAMERR:
            return self.framerr, full
        if address == ITERCYC:
            return 0, 0
        if address == ITERS:
            return self.last_iters, full
        if address == EMASK:
            return self.emask, full
        if SEGCNT <= address < SEGCNT + 16:
            lane = (address - SEGCNT) // 4
            return (self.segcnt[lane] if lane < self.lanes else 0), full
        if LOAD_BANK <= address < ACTIVE_BANK + 0x800:
            bank = self.active if address >= ACTIVE_BANK else self.active ^ 1
            word = ((address - LOAD_BANK) >> 3) & 0xFF
            half = (address >> 2) & 1
            return self._half(self.banks[bank][word][half], "Thevenin word"), full
        if LANE_BASE <= address < LANE_BASE + 4 * LANE_STRIDE:
            lane, local = self._lane_window(address)
            if lane >= self.lanes:
                return 0, full
            if local < VOLTAGE_OFFSET:
                entry = local >> 3
                half = (local >> 2) & 1
                return self._half(self.segment_tables[lane][entry][half],
                                  "segment entry"), full
            if local < VOLTAGE_OFFSET + 0x400:
                value = self.voltage_tables[lane][(local - VOLTAGE_OFFSET) >> 2]
                if value is None:
                    raise ModelError("read of unwritten voltage entry")
                return value, full
        return 0, full

    # ------------------------------------------------------------------------
    # Link in
    # ------------------------------------------------------------------------

    def beat_in(self, first, topology, data):
        """Offer one link-in beat. Returns True when it was accepted."""
        if self.result is not None:
            raise ModelError("beat offered while lin_ready is low")
        if not self.frame and not self.running and not self.enable:
            raise ModelError("beat offered while ENABLE is 0")
        if not self.frame:
            if not first:
                self.framerr = min(self.framerr + 1, 0xFFFF)
                return False
            self.frame = [data]
            self.frame_topology = topology & 15
            self.running = True
            self.step_iterlim = self.iterlim
            self.step_tol = self.tol
            self.step_bank = self.active
            return True
        if first:
            self.framerr = min(self.framerr + 1, 0xFFFF)
        self.frame.append(data)
        if len(self.frame) == 3:
            self.result = self._solve()
        return True

    def _group_data(self, lane):
        mask = (self.emask >> (3 * lane)) & 7
        words = [self.banks[self.step_bank][bank_address(self.frame_topology, lane, w)]
                 for w in range(3)]
        entries = {}
        names = (("z11", "z22"), ("z33", "z12"), ("z13", "z23"))
        for word, pair in zip(words, names):
            for half, name in enumerate(pair):
                raw = word[half]
                entries[name] = None if raw is None else signed(raw, 24)
        z = z_matrix(entries["z11"], entries["z22"], entries["z33"],
                     entries["z12"], entries["z13"], entries["z23"])

        counts = [(self.segcnt[lane] >> (8 * e)) & 0x7F for e in range(ELEMENTS)]
        tables = []
        for e in range(ELEMENTS):
            base = table_address(e, 0)
            current = []
            slope = []
            voltage = []
            for k in range(SEGMENTS):
                low, high = self.segment_tables[lane][base + k]
                volt = self.voltage_tables[lane][base + k]
                current.append(None if low is None else signed(low, 24))
                slope.append(None if high is None else signed(high, 24))
                voltage.append(None if volt is None else signed(volt, 32))
            tables.append(Table(current, slope, voltage))

        # unloaded data the solve would touch
        for e in range(ELEMENTS):
            if not present(mask, e):
                continue
            for f in range(ELEMENTS):
                if present(mask, f) and z[e][f] is None:
                    raise ModelError(f"lane {lane}: Z entry {e + 1}{f + 1} "
                                     f"of topology {self.frame_topology} unloaded")
            for k in range(max(counts[e], 1)):
                if None in (tables[e].current[k], tables[e].slope[k],
                            tables[e].voltage[k]):
                    raise ModelError(f"lane {lane} element {e + 1} "
                                     f"segment {k} unloaded")
        return mask, z, tables, counts

    def _solve(self):
        groups = []
        for lane in range(self.lanes):
            v = [signed((self.frame[b] >> (24 * lane)) & 0xFFFFFF, 24)
                 for b in range(3)]
            mask, z, tables, counts = self._group_data(lane)
            groups.append(solve_group(v, z, tables, counts, mask,
                                      self.held[lane], self.step_tol,
                                      self.clamp, self.pivmin,
                                      self.step_iterlim))
        beats = []
        for b in range(3):
            word = 0
            for lane, group in enumerate(groups):
                word |= (group.currents[b] & 0xFFFFFF) << (24 * lane)
            beats.append(word)
        nconv = sum(int(g.nconv) << lane for lane, g in enumerate(groups))
        pivfail = sum(int(g.pivfail) << lane for lane, g in enumerate(groups))
        iters = sum(g.iterations << (4 * lane) for lane, g in enumerate(groups))
        return StepResult(beats, nconv, pivfail, iters, groups)

    # ------------------------------------------------------------------------
    # Step end
    # ------------------------------------------------------------------------

    def end_step(self):
        """Accept output beat 2. Returns the StepResult of the step."""
        if self.result is None:
            raise ModelError("no solved step to end")
        result = self.result
        for lane, group in enumerate(result.groups):
            self.held[lane] = list(group.held)
        self.last_nconv = result.nconv
        self.last_pivfail = result.pivfail
        self.last_iters = result.iters
        self.steps = (self.steps + 1) & 0xFFFFFFFF
        if result.nconv:
            self.ncsteps = (self.ncsteps + 1) & 0xFFFFFFFF
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False
        self.running = False
        self.frame = []
        self.result = None

        # waiting accesses land in handshake order
        queue = self.queue
        self.queue = []
        for ticket in queue:
            if ticket["write"]:
                self._write_now(ticket["address"], ticket["data"])
            else:
                ticket["value"] = self._read_now(ticket["address"])
        return result
