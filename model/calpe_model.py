# ---------------------------------------------------------------------------
# calpe_model.py  Calpe-ADM transaction and cycle reference model
# ---------------------------------------------------------------------------

import random
from collections import deque
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PORTS = 32
QUEUES = 32
QUADS = 8
LANES = 4
REL_DEPTH = 4

UNITS_PER_CELL = 64
STAT_MAX = 4095
DEPTH_MASK = (1 << 22) - 1
WORD_MASK = (1 << 46) - 1
POOL_SIZE_MASK = (1 << 20) - 1
REGISTER_MASK = (1 << 32) - 1

# slot timing, counted from the acceptance edge A and the slot T = A + 3
SLOT_OFFSET = 3
DECISION_LATENCY = 8
WRITEBACK_LAG = 10
INFLIGHT_SLOTS = 9
POOL_LAG = 17
RELEASE_OFFSET = 2
CONFIG_OFFSET = 1

# release ready
READY_LAG = 2
READY_MARGIN = 2
READY_MARGIN_1_0 = 3

# configuration operations
COUNTER_READ = 0
PROFILE_READ = 1
PROFILE_WRITE = 2

# top registers
CTRL = 0x4000
POOL_SIZE = 0x4004
SPLIT = 0x4008
HAIRPIN = 0x400C
SHARED = 0x4010
PEAK = 0x4014
STATUS = 0x4018

STATUS_SWEEP = 1 << 0
STATUS_UNDERFLOW = 1 << 1
STATUS_SIZE_ZERO = 1 << 2

# queue window words
CNT_LO = 0
CNT_HI = 1
PROF_LO = 2
PROF_HI = 3

WORD_SIZE = 2


# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def descriptor_word(bitmap, size, queue, ingress, tag=0):
    return ((bitmap & REGISTER_MASK)
            | (size & 0x7F) << 32
            | (queue & 0x1F) << 39
            | (ingress & 0x1F) << 44
            | (tag & 0x7FFF) << 49)


def decision_fields(word):
    return field(word, 0, 32), field(word, 32, 15), field(word, 47, 1)


def release_word(port_in_quad, queue, charge):
    return (port_in_quad & 3) | (queue & 0x1F) << 2 | (charge & 0x1FFF) << 7


def counter_word(depth, admitted, dropped):
    return (depth & DEPTH_MASK) | (admitted & STAT_MAX) << 22 | (dropped & STAT_MAX) << 34


def counter_fields(word):
    return field(word, 0, 22), field(word, 22, 12), field(word, 34, 12)


def profile_word(minimum, limit, alpha, spare=0):
    return (minimum & 0xFFFF) | (limit & 0xFFFF) << 16 | (alpha & 0xF) << 32 | (spare & 0x3FF) << 36


def profile_fields(word):
    return field(word, 0, 16), field(word, 16, 16), field(word, 32, 4)


def queue_address(port, queue, word):
    return port * 512 + queue * 16 + word * 4


# ---------------------------------------------------------------------------
# Admission arithmetic
# ---------------------------------------------------------------------------

def charge_per_copy(size, survivors, split):
    full = UNITS_PER_CELL * size
    if split and survivors >= 1:
        return -(-full // survivors)
    return full


def dynamic_limit(free, alpha):
    return (free << alpha) // 128


def copy_survives(depth, size, profile, free):
    minimum, limit, alpha = profile_fields(profile)
    needed = depth + UNITS_PER_CELL * size
    guarantee = UNITS_PER_CELL * minimum
    if needed <= guarantee:
        return True
    return needed <= UNITS_PER_CELL * limit and needed - guarantee <= dynamic_limit(free, alpha)


def reduce_bitmap(bitmap, size, ingress, hairpin, enabled):
    if not (hairpin >> ingress) & 1:
        bitmap &= ~(1 << ingress)
    if not enabled or size == 0:
        bitmap = 0
    return bitmap & REGISTER_MASK


def shared_usage(depth, minimum):
    return max(0, depth - UNITS_PER_CELL * minimum)


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

@dataclass
class AhbResponse:
    error: bool
    data: int = 0


@dataclass
class Admission:
    bitmap: int
    size: int
    queue: int
    tag: int
    split: bool


@dataclass
class ConfigRequest:
    op: int
    port: int
    queue: int
    wdata: int = 0
    first_slot: int = 0
    slots_taken: int = 0
    result: int | None = None
    done_edge: int | None = None


@dataclass
class Cycle:
    edge: int
    decision: int | None
    responses: list


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class CalpeModel:
    """With timed=False every call is applied at once to exact state.  With
    timed=True the model is advanced by step(), one core edge per call."""

    def __init__(self, timed=False, profile_seed=None, rel_depth=REL_DEPTH, ready_margin=READY_MARGIN,
                 record_slots=False):
        self.timed = timed
        self.window = INFLIGHT_SLOTS if timed else 0
        self.pool_lag = POOL_LAG if timed else 1
        self.rel_depth = rel_depth
        self.ready_margin = ready_margin
        self.record_slots = record_slots

        # profiles are not reset
        source = random.Random(profile_seed) if profile_seed is not None else None
        self.profiles = [[source.getrandbits(46) if source else 0 for _ in range(QUEUES)]
                         for _ in range(PORTS)]

        # fabric side
        self.read_hold = 0
        self.write_hold = 0

        self.edge = 0
        self.core_down = False
        self._clear_core()

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def _clear_core(self):
        self.depth = [[0] * QUEUES for _ in range(PORTS)]
        self.admitted = [[0] * QUEUES for _ in range(PORTS)]
        self.dropped = [[0] * QUEUES for _ in range(PORTS)]

        self.adm_en = 0
        self.pool_size = 0
        self.split = 0
        self.hairpin = 0
        self.shared_used = 0
        self.peak = 0
        self.underflow = 0
        self.size_zero = 0

        self._lagged_depth = [[0] * QUEUES for _ in range(PORTS)]
        self._pending_depth = deque()
        self._inflight = [deque() for _ in range(PORTS)]
        self._shared_history = deque([0] * self.pool_lag, maxlen=self.pool_lag)
        self._admissions = {}
        self._decisions = {}
        self._responses = {}
        self._fifos = [deque() for _ in range(PORTS)]
        self._room = deque(([True] * QUADS for _ in range(READY_LAG)), maxlen=READY_LAG)
        self._configs = deque()
        self.slot_log = []

    def assert_core_reset(self):
        self.core_down = True
        pending = [request for request in self._configs if request.result is None]
        self._clear_core()
        for request in pending:
            request.slots_taken = 0
            self._configs.append(request)

    def release_core_reset(self):
        self.core_down = False
        for request in self._configs:
            request.first_slot = max(request.first_slot, self.edge + CONFIG_OFFSET)

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def fabric_reset(self):
        self.read_hold = 0
        self.write_hold = 0

    def cut_by_fabric_reset(self, address, write=False, data=None, performed=False):
        """A fabric reset asserted in the data phase of an access, which gets
        no response.  The access is performed whole with the data that the
        slave had taken, or not at all; data None means that the slave took
        none, so such a write cannot be performed."""
        if performed:
            if write and data is None:
                raise ValueError("a write whose data the slave did not take cannot be performed")
            if write:
                self.ahb_write(address, data)
            else:
                self.ahb_read(address)
        self.fabric_reset()

    # -----------------------------------------------------------------------
    # Views
    # -----------------------------------------------------------------------

    def counter(self, port, queue):
        return counter_word(self.depth[port][queue], self.admitted[port][queue], self.dropped[port][queue])

    def expected_shared_used(self):
        return sum(shared_usage(self.depth[port][queue], profile_fields(self.profiles[port][queue])[0])
                   for port in range(PORTS) for queue in range(QUEUES))

    def release_held(self, port):
        return len(self._fifos[port])

    def release_ready(self, quad):
        """relQ_ready at the edge of the next step(), which sees the FIFOs
        READY_LAG edges earlier."""
        return not self.core_down and self._room[0][quad]

    def _quad_room(self, quad):
        return all(self.rel_depth - len(self._fifos[4 * quad + lane]) >= self.ready_margin
                   for lane in range(LANES))

    def free_pool(self):
        return max(0, UNITS_PER_CELL * self.pool_size - self._shared_history[0])

    # -----------------------------------------------------------------------
    # Acceptance
    # -----------------------------------------------------------------------

    def _accept(self, word):
        bitmap = field(word, 0, 32)
        size = field(word, 32, 7)
        queue = field(word, 39, 5)
        ingress = field(word, 44, 5)
        tag = field(word, 49, 15)
        if size == 0:
            self.size_zero = 1
        reduced = reduce_bitmap(bitmap, size, ingress, self.hairpin, self.adm_en)
        return Admission(reduced, size, queue, tag, bool((self.split >> queue) & 1))

    def _push_release(self, word, quad, accepted):
        port = 4 * quad + field(word, 0, 2)
        self._fifos[port].append((accepted, field(word, 2, 5), field(word, 7, 13)))

    def _check_fifos(self, edge):
        for port in range(PORTS):
            if len(self._fifos[port]) > self.rel_depth:
                raise OverflowError(f"release FIFO of port {port} overflows at edge {edge}")

    # -----------------------------------------------------------------------
    # Slot
    # -----------------------------------------------------------------------

    def _set_depth(self, port, queue, value, changed):
        minimum = profile_fields(self.profiles[port][queue])[0]
        old = self.depth[port][queue]
        self.shared_used += shared_usage(value, minimum) - shared_usage(old, minimum)
        self.depth[port][queue] = value
        changed.append((port, queue, value))

    def _run_slot(self, slot):
        admission = self._admissions.pop(slot, None)
        copies = admission.bitmap if admission else 0
        changed = []

        # in-flight window
        oldest = slot - self.window
        for port in range(PORTS):
            inflight = self._inflight[port]
            while inflight and inflight[0][0] < oldest:
                inflight.popleft()

        # checks
        survivors = 0
        decision = None
        if admission:
            free = self.free_pool()
            full = UNITS_PER_CELL * admission.size
            queue = admission.queue
            for port in range(PORTS):
                if (copies >> port) & 1:
                    seen = self._lagged_depth[port][queue]
                    seen += sum(charge for _, inflight_queue, charge in self._inflight[port]
                                if inflight_queue == queue)
                    if copy_survives(seen, admission.size, self.profiles[port][queue], free):
                        survivors |= 1 << port

            count = bin(survivors).count("1")
            charge = charge_per_copy(admission.size, count, admission.split)
            split_bit = int(admission.split and count >= 1)
            decision = survivors | admission.tag << 32 | split_bit << 47

            # copy write-back
            for port in range(PORTS):
                if not (copies >> port) & 1:
                    continue
                if (survivors >> port) & 1:
                    self._set_depth(port, queue, self.depth[port][queue] + charge, changed)
                    self.admitted[port][queue] = min(STAT_MAX, self.admitted[port][queue] + 1)
                    self._inflight[port].append((slot, queue, full))
                else:
                    self.dropped[port][queue] = min(STAT_MAX, self.dropped[port][queue] + 1)
                self._log(slot, port, "copy", queue)

        # configuration slot
        request = self._configs[0] if self._configs else None
        if request and request.first_slot <= slot and not (copies >> request.port) & 1:
            self._serve_config(request, slot, changed)
            request_port = request.port
        else:
            request_port = None

        # release slots
        for port in range(PORTS):
            fifo = self._fifos[port]
            if not fifo or (copies >> port) & 1 or port == request_port:
                continue
            accepted, queue, charge = fifo[0]
            if accepted + RELEASE_OFFSET > slot:
                continue
            fifo.popleft()
            depth = self.depth[port][queue]
            if charge > depth:
                self.underflow = 1
                depth = 0
            else:
                depth -= charge
            self._set_depth(port, queue, depth, changed)
            self._log(slot, port, "release", queue)

        # lagged views
        self._pending_depth.append(changed)
        while len(self._pending_depth) > self.window:
            for port, queue, value in self._pending_depth.popleft():
                self._lagged_depth[port][queue] = value
        self._shared_history.append(self.shared_used)
        self.peak = max(self.peak, self.shared_used)
        return decision

    def _serve_config(self, request, slot, changed):
        port, queue = request.port, request.queue
        request.slots_taken += 1
        self._log(slot, port, "config", queue)

        if request.op == COUNTER_READ:
            request.result = self.counter(port, queue)
            self.admitted[port][queue] = 0
            self.dropped[port][queue] = 0
        elif request.op == PROFILE_READ:
            request.result = self.profiles[port][queue]
        elif request.slots_taken == 1:
            return
        else:
            # second slot writes and corrects the shared usage at the newest depth
            depth = self.depth[port][queue]
            old_minimum = profile_fields(self.profiles[port][queue])[0]
            new_minimum = profile_fields(request.wdata)[0]
            self.shared_used += shared_usage(depth, new_minimum) - shared_usage(depth, old_minimum)
            self.profiles[port][queue] = request.wdata & WORD_MASK
            request.result = request.wdata & WORD_MASK

        request.done_edge = slot + WRITEBACK_LAG
        self._configs.popleft()
        self._responses.setdefault(request.done_edge, []).append(request)
        if self._configs:
            following = self._configs[0]
            following.first_slot = max(following.first_slot, slot + 1)

    def _log(self, slot, port, kind, queue):
        if self.record_slots:
            self.slot_log.append((slot, port, kind, queue))

    # -----------------------------------------------------------------------
    # Cycle interface
    # -----------------------------------------------------------------------

    def step(self, descriptor=None, releases=None, config=None):
        """Advance by one core edge.  descriptor is a word accepted at this
        edge, releases maps a quad to a release word accepted at this edge
        while release_ready(quad) is high, and config is a ConfigRequest that
        enters its lane at this edge."""
        if not self.timed:
            raise RuntimeError("step() needs a timed model")
        edge = self.edge
        if self.core_down and (descriptor is not None or releases):
            raise RuntimeError("no transfer is accepted while the core is in reset")
        for quad in releases or {}:
            if not self.release_ready(quad):
                raise RuntimeError(f"release accepted by quad {quad} at edge {edge} while its ready is low")

        if descriptor is not None:
            self._admissions[edge + SLOT_OFFSET] = self._accept(descriptor)
        for quad, word in (releases or {}).items():
            self._push_release(word, quad, edge)
        if config is not None:
            config.first_slot = edge + CONFIG_OFFSET
            self._configs.append(config)

        if not self.core_down:
            decision = self._run_slot(edge)
            if decision is not None:
                self._decisions[edge + DECISION_LATENCY - SLOT_OFFSET] = decision

        # occupancy after this edge, counting releases accepted at it
        self._check_fifos(edge)
        self._room.append([self._quad_room(quad) for quad in range(QUADS)])

        self.edge += 1
        responses = self._responses.pop(edge, [])
        return Cycle(edge, self._decisions.pop(edge, None), responses)

    def idle(self, cycles):
        return [self.step() for _ in range(cycles)]

    def drained(self):
        return not (self._admissions or self._configs or any(self._fifos)
                    or self._decisions or self._responses)

    # -----------------------------------------------------------------------
    # Transaction interface
    # -----------------------------------------------------------------------

    def admit(self, word):
        """Apply one descriptor at once and return its decision word."""
        self._untimed()
        slot = self.edge
        self._admissions[slot] = self._accept(word)
        decision = self._run_slot(slot)
        self.edge += 1
        return decision

    def release(self, port, queue, charge):
        self._untimed()
        slot = self.edge
        self._push_release(release_word(port % 4, queue, charge), port // 4, slot - RELEASE_OFFSET)
        self._run_slot(slot)
        self.edge += 1

    def _untimed(self):
        if self.timed:
            raise RuntimeError("use step() on a timed model")
        if self.core_down:
            raise RuntimeError("no transfer is accepted while the core is in reset")

    def core_access(self, op, port, queue, wdata=0):
        """Run one configuration access to completion and return its word.
        A timed model is stepped without traffic until the response."""
        request = ConfigRequest(op, port, queue, wdata)
        if self.timed:
            self.step(config=request)
            while request.done_edge is None or self.edge <= request.done_edge:
                self.step()
            return request.result
        request.first_slot = self.edge
        self._configs.append(request)
        while request.result is None:
            self._run_slot(self.edge)
            self.edge += 1
        self._responses.pop(request.done_edge, None)
        return request.result

    # -----------------------------------------------------------------------
    # AHB-Lite
    # -----------------------------------------------------------------------

    def _register_value(self, address):
        if address == CTRL:
            return self.adm_en
        if address == POOL_SIZE:
            return self.pool_size
        if address == SPLIT:
            return self.split
        if address == HAIRPIN:
            return self.hairpin
        if address == SHARED:
            return self.shared_used & REGISTER_MASK
        if address == PEAK:
            return self.peak & REGISTER_MASK
        return (int(self.core_down) * STATUS_SWEEP
                | self.underflow * STATUS_UNDERFLOW
                | self.size_zero * STATUS_SIZE_ZERO)

    @staticmethod
    def _in_map(address):
        return address < 0x4000 or CTRL <= address <= STATUS

    def ahb_read(self, address, size=WORD_SIZE):
        if size != WORD_SIZE or address & 3 or not self._in_map(address):
            return AhbResponse(True)

        # top registers
        if address >= CTRL:
            if self.core_down and address != STATUS:
                return AhbResponse(True)
            return AhbResponse(False, self._register_value(address))

        # holding register reads stay on the fabric side
        port, queue, word = address >> 9 & 31, address >> 4 & 31, address >> 2 & 3
        if word in (CNT_HI, PROF_HI):
            return AhbResponse(False, self.read_hold)
        if self.core_down:
            return AhbResponse(True)
        value = self.core_access(COUNTER_READ if word == CNT_LO else PROFILE_READ, port, queue)
        self.read_hold = value >> 32
        return AhbResponse(False, value & REGISTER_MASK)

    def ahb_write(self, address, data, size=WORD_SIZE):
        if size != WORD_SIZE or address & 3 or not self._in_map(address):
            return AhbResponse(True)
        data &= REGISTER_MASK

        # top registers
        if address >= CTRL:
            if address == SHARED or self.core_down:
                return AhbResponse(True)
            if address == CTRL:
                self.adm_en = data & 1
            elif address == POOL_SIZE:
                self.pool_size = data & POOL_SIZE_MASK
            elif address == SPLIT:
                self.split = data
            elif address == HAIRPIN:
                self.hairpin = data
            elif address == PEAK:
                self.peak = self.shared_used
            else:
                if data & STATUS_UNDERFLOW:
                    self.underflow = 0
                if data & STATUS_SIZE_ZERO:
                    self.size_zero = 0
            return AhbResponse(False)

        # queue window
        port, queue, word = address >> 9 & 31, address >> 4 & 31, address >> 2 & 3
        if word in (CNT_LO, CNT_HI):
            return AhbResponse(True)
        if word == PROF_LO:
            self.write_hold = data
            return AhbResponse(False)
        if self.core_down:
            return AhbResponse(True)
        self.core_access(PROFILE_WRITE, port, queue, (data & 0x3FFF) << 32 | self.write_hold)
        return AhbResponse(False)
