# ============================================================================
# vexec_model.py : bundle-level reference model of vexec
# ============================================================================

CLUSTERS = 4
LANES = 8
REGS = 128
BANKS = 4
ACC_BITS = 40
MASK16 = 0xFFFF
MASK40 = (1 << ACC_BITS) - 1

# ---------------------------------------------------------------- opcodes
MAC_NOP, MAC_MUL, MAC_MULLO, MAC_MACZ, MAC_MAC, MAC_MSU, MAC_RDACC = range(7)
(ALU_NOP, ALU_ADD, ALU_SUB, ALU_ADDS, ALU_SUBS, ALU_SHL, ALU_SHRA, ALU_SHRL,
 ALU_SAT, ALU_SEL, ALU_MIN, ALU_MAX, ALU_MOV, ALU_MOVI, ALU_ADDI) = range(15)

MAC_READS_AB = {MAC_MUL, MAC_MULLO, MAC_MACZ, MAC_MAC, MAC_MSU}
MAC_WRITES_REG = {MAC_MUL, MAC_MULLO, MAC_RDACC}
MAC_WRITES_ACC = {MAC_MACZ, MAC_MAC, MAC_MSU}
MAC_READS_ACC = {MAC_MAC, MAC_MSU, MAC_RDACC}
MAC_ACTIVE = MAC_READS_AB | {MAC_RDACC}
ALU_READS_AB = {ALU_ADD, ALU_SUB, ALU_ADDS, ALU_SUBS, ALU_SEL, ALU_MIN, ALU_MAX}
ALU_READS_A = ALU_READS_AB | {ALU_SHL, ALU_SHRA, ALU_SHRL, ALU_SAT, ALU_MOV, ALU_ADDI}
ALU_ACTIVE = ALU_READS_A | {ALU_MOVI}

# ---------------------------------------------------------------- ring and TAP
RING_READ, RING_WRITE, RING_RESP_OK, RING_RESP_ERR = range(4)
RING_WINDOW = 0xA0
ADDR_ID = 0xA000
ADDR_PARITY_STATUS = 0xA004
ADDR_PARITY_INJECT = 0xA008
ID_VALUE = 0x56460001
TAP_IDCODE_VALUE = 0x05646001

# ---------------------------------------------------------------- top port fields
# (port, bundle key, width per cluster)
PORT_FIELDS = (
    ("op_valid",     "valid",     1),
    ("op_mac_op",    "mac_op",    3),
    ("op_mac_dst",   "mac_dst",   7),
    ("op_mac_src_a", "mac_src_a", 9),
    ("op_mac_src_b", "mac_src_b", 9),
    ("op_mac_shift", "mac_shift", 5),
    ("op_mac_mask",  "mac_mask",  8),
    ("op_alu_op",    "alu_op",    4),
    ("op_alu_dst",   "alu_dst",   9),
    ("op_alu_src_a", "alu_src_a", 9),
    ("op_alu_src_b", "alu_src_b", 9),
    ("op_alu_imm",   "alu_imm",   16),
    ("op_alu_sout",  "alu_sout",  1),
    ("op_alu_mask",  "alu_mask",  8),
    ("op_sin_en",    "sin_en",    1),
    ("op_sin_dst",   "sin_dst",   7),
    ("op_sin_mask",  "sin_mask",  8),
)
SLOT_KEYS = tuple(key for _, key, _ in PORT_FIELDS)

# ---------------------------------------------------------------- issue distances
# Cycles from producer issue to the earliest dependent issue, K = 1, no waits.
DISTANCE = {
    8: {"alu": 1, "product": 2, "accumulate": 1, "stream_in": 1, "copy": 4},
    4: {"alu": 1, "product": 3, "accumulate": 2, "stream_in": 1, "copy": 4},
}
WRITE_STAGE = 6
COPY_SEND_STAGE = 5
COPY_SWITCH_STAGE = 6
COPY_WRITE_STAGE = 8
MAX_WRITE_DELAY = 3
# Cycles a copy may wait in its send register. At four lanes a register that
# the MAC, ALU and stream-in slots all write takes two receive cycles of its
# bank (W+2 and W+3), and three copies into that bank then need waits 2 to 4.
MAX_COPY_WAIT = {8: 3, 4: 4}
# Every reservation ends within this many cycles of issue, so a bundle that
# finds no place in that span never issues.
ISSUE_HORIZON = 32


class ModelError(Exception):
    pass


# ---------------------------------------------------------------- lane arithmetic
def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def signed40(value):
    value &= MASK40
    return value - (1 << ACC_BITS) if value >> (ACC_BITS - 1) else value


def sat16(value):
    return max(-0x8000, min(0x7FFF, value)) & MASK16


def parity(value):
    return bin(value & MASK16).count("1") & 1


def lanes_of(vector):
    return [(vector >> (16 * i)) & MASK16 for i in range(LANES)]


def vector_of(lanes):
    return sum((lane & MASK16) << (16 * i) for i, lane in enumerate(lanes))


def alu_lane(op, a, b, imm, lane):
    sa, sb = signed16(a), signed16(b)
    count = imm & 0xF
    if op == ALU_ADD:
        return (a + b) & MASK16
    if op == ALU_SUB:
        return (a - b) & MASK16
    if op == ALU_ADDS:
        return sat16(sa + sb)
    if op == ALU_SUBS:
        return sat16(sa - sb)
    if op == ALU_SHL:
        return (a << count) & MASK16
    if op == ALU_SHRA:
        return (sa >> count) & MASK16
    if op == ALU_SHRL:
        return a >> count
    if op == ALU_SAT:
        return max(-(1 << count), min((1 << count) - 1, sa)) & MASK16
    if op == ALU_SEL:
        return a if (imm >> lane) & 1 else b
    if op == ALU_MIN:
        return min(sa, sb) & MASK16
    if op == ALU_MAX:
        return max(sa, sb) & MASK16
    if op == ALU_MOV:
        return a
    if op == ALU_MOVI:
        return imm & MASK16
    if op == ALU_ADDI:
        return (a + imm) & MASK16
    return 0


def mul_q15(a, b):
    return sat16((signed16(a) * signed16(b) + (1 << 14)) >> 15)


def read_out(acc, shift):
    # Formed at 41 bits, so the rounding constant never wraps the accumulator.
    rounding = (1 << (shift - 1)) if shift else 0
    return sat16((signed40(acc) + rounding) >> shift)


# ---------------------------------------------------------------- bundle fields
def split_register(field):
    return (field >> 7) & 3, field & 0x7F


def normalize(bundle):
    """Return four slot dicts with every key present, from a list or a dict keyed 0..3."""
    if isinstance(bundle, dict):
        slots = [bundle.get(k, bundle.get(str(k))) for k in range(CLUSTERS)]
    else:
        slots = list(bundle)
        if len(slots) != CLUSTERS:
            raise ModelError("a bundle has four cluster slots")
    result = []
    for k, slot in enumerate(slots):
        slot = dict(slot or {})
        clean = {key: int(slot.get(key, 0)) for key in SLOT_KEYS}
        for key in ("mac_dst", "sin_dst"):
            cluster, reg = split_register(clean[key])
            if cluster not in (0, k):
                raise ModelError(f"cluster {k}: {key} names cluster {cluster}, it is local")
            clean[key] = reg
        if not clean["valid"]:
            clean = {key: 0 for key in SLOT_KEYS}
        result.append(clean)
    return result


def encode(bundle):
    """Pack a bundle into the top op_ port values (cluster k at bits [W*k +: W])."""
    slots = normalize(bundle)
    ports = {}
    for port, key, width in PORT_FIELDS:
        value = 0
        for k, slot in enumerate(slots):
            value |= (slot[key] & ((1 << width) - 1)) << (width * k)
        ports[port] = value
    return ports


def decode(ports):
    """Unpack top op_ port values into four slot dicts."""
    slots = [{} for _ in range(CLUSTERS)]
    for port, key, width in PORT_FIELDS:
        value = ports.get(port, 0)
        for k in range(CLUSTERS):
            slots[k][key] = (value >> (width * k)) & ((1 << width) - 1)
    return slots


def used_sources(slot):
    """Used source fields of one cluster slot as (operand slot, cluster, reg)."""
    sources = []
    if slot["valid"]:
        if slot["mac_op"] in MAC_READS_AB:
            sources.append(("mac_a",) + split_register(slot["mac_src_a"]))
            sources.append(("mac_b",) + split_register(slot["mac_src_b"]))
        if slot["alu_op"] in ALU_READS_A:
            sources.append(("alu_a",) + split_register(slot["alu_src_a"]))
        if slot["alu_op"] in ALU_READS_AB:
            sources.append(("alu_b",) + split_register(slot["alu_src_b"]))
    return sources


def taken_lanes(slot, operand):
    """Lanes of a source that the slot's result uses: its lane mask, all lanes for stream out."""
    if operand.startswith("mac"):
        return slot["mac_mask"]
    return 0xFF if slot["alu_sout"] else slot["alu_mask"]


def read_cycles(bundle):
    """K: most distinct local source registers in one bank, over the four clusters."""
    slots = normalize(bundle)
    worst = 1
    for k, slot in enumerate(slots):
        local = {reg for _, cluster, reg in used_sources(slot) if cluster == k}
        for bank in range(BANKS):
            worst = max(worst, sum(1 for reg in local if reg % BANKS == bank))
    return worst


def remote_operands(bundle):
    """Operands that need an inserted copy: (consumer cluster, operand slot, cluster, reg)."""
    slots = normalize(bundle)
    return [(k, name, cluster, reg)
            for k, slot in enumerate(slots)
            for name, cluster, reg in used_sources(slot) if cluster != k]


def local_writes(k, slot):
    """Register writes of one cluster slot in its own cluster, in write order.

    A slot with lane mask 0 writes nothing, so it is left out.
    """
    writes = []
    if not slot["valid"]:
        return writes
    if slot["mac_op"] in MAC_WRITES_REG and slot["mac_mask"]:
        writes.append(("mac", slot["mac_dst"]))
    if slot["alu_op"] in ALU_ACTIVE and split_register(slot["alu_dst"])[0] == k and slot["alu_mask"]:
        writes.append(("alu", split_register(slot["alu_dst"])[1]))
    if slot["sin_en"] and slot["sin_mask"]:
        writes.append(("sin", slot["sin_dst"]))
    return writes


def copy_of(k, slot):
    if slot["valid"] and slot["alu_op"] in ALU_ACTIVE:
        cluster, reg = split_register(slot["alu_dst"])
        if cluster != k:
            return cluster, reg
    return None


# ---------------------------------------------------------------- reference model
class VexecModel:

    def __init__(self, mac_lanes=8, unwritten_parity="ok", bypass_bundles=0):
        if mac_lanes not in DISTANCE:
            raise ModelError("MAC_LANES is 4 or 8")
        if unwritten_parity not in ("ok", "error"):
            raise ModelError("unwritten_parity is 'ok' or 'error'")
        self.mac_lanes = mac_lanes
        self.unwritten_parity = unwritten_parity
        self.bypass_bundles = bypass_bundles
        self.reset()

    # ------------------------------------------------------------ state
    def reset(self):
        # Lane entry: None (never written) or [data, parity bit, bundle number].
        self.regs = [[[None] * LANES for _ in range(REGS)] for _ in range(CLUSTERS)]
        self.acc = [[None] * LANES for _ in range(CLUSTERS)]
        self.parity_error = [[0] * BANKS for _ in range(CLUSTERS)]
        self.parity_inject = 0
        self.stream_in = []
        self.stream_out = []
        self.pending = []
        self.bundles = 0
        self.unwritten_reads = []
        self.in_reset = False

    def core_reset(self):
        """Effects of a core reset between bundles: registers and accumulators keep their values."""
        self.parity_error = [[0] * BANKS for _ in range(CLUSTERS)]
        self.parity_inject = 0
        self.stream_in = []
        self.pending = []

    def bist(self, complete=True):
        """A March C- run ends with w0 on every row, which is zero data with even parity."""
        fill = (lambda: [0, 0, self.bundles]) if complete else (lambda: None)
        self.regs = [[[fill() for _ in range(LANES)] for _ in range(REGS)]
                     for _ in range(CLUSTERS)]
        self.stream_in = []
        self.pending = []

    def register(self, cluster, reg):
        """Data of a register as a 128-bit int (unwritten lanes read 0)."""
        return vector_of([(lane or [0])[0] for lane in self.regs[cluster][reg]])

    def register_parity(self, cluster, reg):
        """Stored parity bits of a register, lane i at bit i (unwritten lanes read 0)."""
        return sum(((lane or [0, 0])[1]) << i for i, lane in enumerate(self.regs[cluster][reg]))

    def accumulator(self, cluster, lane):
        value = self.acc[cluster][lane]
        return None if value is None else signed40(value)

    def parity_status(self):
        return sum(self.parity_error[k][b] << (4 * k + b)
                   for k in range(CLUSTERS) for b in range(BANKS))

    def write_register(self, cluster, reg, value, mask=0xFF):
        """Preload a register with good parity, as a completed write would leave it."""
        self._write(cluster, reg, lanes_of(value), mask, inject=False)

    # ------------------------------------------------------------ stream ports
    def push_beat(self, beat):
        self.stream_in.append(beat & ((1 << 512) - 1))
        return self._run()

    def pop_stream_out(self):
        beats, self.stream_out = self.stream_out, []
        return beats

    # ------------------------------------------------------------ bundles
    def transfer(self, bundle):
        """Accept one transfer; returns the stream-out beats of the bundles that executed."""
        slots = normalize(bundle)
        if not any(slot["valid"] for slot in slots):
            return []
        self.pending.append(slots)
        return self._run()

    def _run(self):
        emitted = []
        while self.pending:
            slots = self.pending[0]
            if any(slot["sin_en"] for slot in slots) and not self.stream_in:
                break
            self.pending.pop(0)
            beat = self._execute(slots)
            if beat is not None:
                emitted.append(beat)
                self.stream_out.append(beat)
        return emitted

    def _read(self, cluster, reg, taken):
        lanes = []
        bank = reg % BANKS
        for i, lane in enumerate(self.regs[cluster][reg]):
            checked = (taken >> i) & 1
            if lane is None:
                if checked:
                    self.unwritten_reads.append((self.bundles, cluster, reg, i))
                    if self.unwritten_parity == "error":
                        self.parity_error[cluster][bank] = 1
                lanes.append(0)
                continue
            data, pbit, written = lane
            from_bank = self.bundles - written >= self.bypass_bundles
            if checked and from_bank and parity(data) != pbit:
                self.parity_error[cluster][bank] = 1
            lanes.append(data)
        return lanes

    def _write(self, cluster, reg, lanes, mask, inject=True):
        flip = inject and (self.parity_inject >> cluster) & 1
        for i in range(LANES):
            if (mask >> i) & 1:
                pbit = parity(lanes[i]) ^ (flip if i == 0 else 0)
                self.regs[cluster][reg][i] = [lanes[i] & MASK16, pbit, self.bundles]

    def _execute(self, slots):
        # reads: every used source sees the state before this bundle
        taken = {}
        for slot in slots:
            for name, cluster, reg in used_sources(slot):
                taken[(cluster, reg)] = taken.get((cluster, reg), 0) | taken_lanes(slot, name)
        values = {key: self._read(key[0], key[1], mask) for key, mask in taken.items()}
        operands = [{name: values[(cluster, reg)] for name, cluster, reg in used_sources(slot)}
                    for slot in slots]

        # execute
        zero = [0] * LANES
        writes = [[] for _ in range(CLUSTERS)]
        copies = []
        quarters = []
        for k, slot in enumerate(slots):
            ops = operands[k]
            mac_op, mask = slot["mac_op"], slot["mac_mask"]
            a, b = ops.get("mac_a", zero), ops.get("mac_b", zero)
            acc = self.acc[k]
            if mac_op in MAC_READS_ACC:
                for i in range(LANES):
                    if (mask >> i) & 1 and acc[i] is None:
                        self.unwritten_reads.append((self.bundles, k, "acc", i))
            old = [0 if value is None else value for value in acc]
            if mac_op == MAC_MUL:
                writes[k].append((slot["mac_dst"], [mul_q15(a[i], b[i]) for i in range(LANES)], mask))
            elif mac_op == MAC_MULLO:
                writes[k].append((slot["mac_dst"], [(a[i] * b[i]) & MASK16 for i in range(LANES)], mask))
            elif mac_op == MAC_RDACC:
                result = [read_out(old[i], slot["mac_shift"]) for i in range(LANES)]
                writes[k].append((slot["mac_dst"], result, mask))
            elif mac_op in MAC_WRITES_ACC:
                for i in range(LANES):
                    if (mask >> i) & 1:
                        product = signed16(a[i]) * signed16(b[i])
                        base = 0 if mac_op == MAC_MACZ else old[i]
                        sign = -1 if mac_op == MAC_MSU else 1
                        acc[i] = (base + sign * product) & MASK40

            alu_op = slot["alu_op"]
            a, b = ops.get("alu_a", zero), ops.get("alu_b", zero)
            result = [alu_lane(alu_op, a[i], b[i], slot["alu_imm"], i) for i in range(LANES)]
            if alu_op in ALU_ACTIVE:
                cluster, reg = split_register(slot["alu_dst"])
                if cluster == k:
                    writes[k].append((reg, result, slot["alu_mask"]))
                else:
                    copies.append((cluster, reg, result, slot["alu_mask"]))
            quarters.append(vector_of(result) if slot["alu_sout"] else 0)

        # stream in: one pop for the bundle, quarters for the clusters that take them
        if any(slot["sin_en"] for slot in slots):
            beat = self.stream_in.pop(0)
            for k, slot in enumerate(slots):
                if slot["sin_en"]:
                    quarter = (beat >> (128 * k)) & ((1 << 128) - 1)
                    writes[k].append((slot["sin_dst"], lanes_of(quarter), slot["sin_mask"]))

        # writes: MAC, ALU, stream in, then copies by source cluster
        for k in range(CLUSTERS):
            for reg, lanes, mask in writes[k]:
                self._write(k, reg, lanes, mask)
        for cluster, reg, lanes, mask in copies:
            self._write(cluster, reg, lanes, mask)

        self.bundles += 1
        if any(slot["alu_sout"] for slot in slots):
            return sum(quarter << (128 * k) for k, quarter in enumerate(quarters))
        return None

    # ------------------------------------------------------------ ring registers
    def ring_access(self, cmd, addr, data=0):
        """Ring request to the block: (cmd, addr, data) of the response, None if not claimed."""
        if (addr >> 8) & 0xFF != RING_WINDOW or cmd not in (RING_READ, RING_WRITE):
            return None
        data &= 0xFFFFFFFF
        if self.in_reset or addr not in (ADDR_ID, ADDR_PARITY_STATUS, ADDR_PARITY_INJECT):
            return RING_RESP_ERR, addr, data
        if cmd == RING_READ:
            value = {ADDR_ID: ID_VALUE,
                     ADDR_PARITY_STATUS: self.parity_status(),
                     ADDR_PARITY_INJECT: self.parity_inject}[addr]
            return RING_RESP_OK, addr, value
        if addr == ADDR_PARITY_STATUS:
            for k in range(CLUSTERS):
                for b in range(BANKS):
                    if (data >> (4 * k + b)) & 1:
                        self.parity_error[k][b] = 0
        elif addr == ADDR_PARITY_INJECT:
            self.parity_inject = data & 0xF
        return RING_RESP_OK, addr, data

    def ring_read(self, addr):
        return self.ring_access(RING_READ, addr)

    def ring_write(self, addr, data):
        return self.ring_access(RING_WRITE, addr, data)


# ---------------------------------------------------------------- issue timing
def min_distance(producer, consumer, mac_lanes=8):
    """Fewest cycles from producer issue to consumer issue, for these two bundles alone."""
    schedule = Schedule(mac_lanes)
    first = schedule.issue(producer)
    second = schedule.issue(consumer)
    return second - first


def estimate_cycles(program, mac_lanes=8):
    """Hold-free issue estimate: stream beats and output credits are always there."""
    schedule = Schedule(mac_lanes)
    issues = [schedule.issue(bundle) for bundle in program]
    return {"issue": issues,
            "inserted": schedule.inserted,
            "cycles": schedule.next_free - (issues[0] if issues else 0),
            "counts": schedule.counts}


class Schedule:
    """Issue times under the hazard rules of the issue stage, with no outside holds."""

    def __init__(self, mac_lanes=8):
        self.mac_lanes = mac_lanes
        self.distance = DISTANCE[mac_lanes]
        self.max_copy_wait = MAX_COPY_WAIT[mac_lanes]
        self.next_free = 0
        self.mac_free = 0
        self.inserted = 0
        self.ready = {}          # (cluster, reg) -> cycle a local read may issue
        self.acc_ready = [0] * CLUSTERS
        self.last_write = {}     # (cluster, reg) -> bank write cycle
        self.bank_port = set()   # (cluster, bank, cycle)
        self.switch_port = set() # (cluster, cycle)
        self.send_free = [0] * CLUSTERS
        self.counts = {"mac": 0, "alu": 0, "copy": 0, "stream_in": 0, "stream_out": 0}

    def _mac_write_stage(self):
        return WRITE_STAGE + (1 if self.mac_lanes == 4 else 0)

    def _write_offsets(self, k, slot):
        """(register, cycle after issue at K = 1) of each local write of one cluster slot.

        The MAC write takes its own stage. A later slot takes the first cycle from W
        on, at most W + 3, that is not an earlier slot's cycle in the same bank and
        not before an earlier slot's write of the same register.
        """
        placed = []
        for kind, reg in local_writes(k, slot):
            if kind == "mac":
                placed.append((reg, self._mac_write_stage()))
                continue
            for offset in range(WRITE_STAGE, WRITE_STAGE + MAX_WRITE_DELAY + 1):
                if not any((other % BANKS == reg % BANKS and at == offset) or
                           (other == reg and at > offset) for other, at in placed):
                    placed.append((reg, offset))
                    break
            else:
                raise ModelError(f"cluster {k}: no write delay places the bundle's writes")
        return placed

    def _earliest(self, slots):
        start = self.next_free
        uses_mac = any(slot["mac_op"] in MAC_ACTIVE for slot in slots)
        if uses_mac:
            # The MAC slot is counted from X1, which moves with K - 1.
            start = max(start, self.mac_free - (read_cycles(slots) - 1))
        for k, slot in enumerate(slots):
            for name, cluster, reg in used_sources(slot):
                if cluster == k:
                    start = max(start, self.ready.get((k, reg), 0))
            if slot["mac_op"] in MAC_READS_ACC:
                start = max(start, self.acc_ready[k])
        return start

    def _place(self, slots, t, reads):
        """Reserve write ports and copy slots for issue at t, or return None."""
        shift = reads - 1
        ports, switch, plan, landed = set(), set(), [], {}

        # local writes: delays come from the bundle's own slots, and an older
        # reservation or an older write landing later holds the bundle
        for k, slot in enumerate(slots):
            for reg, offset in self._write_offsets(k, slot):
                cycle = t + shift + offset
                port = (k, reg % BANKS, cycle)
                if port in self.bank_port or cycle <= self.last_write.get((k, reg), -1):
                    return None
                ports.add(port)
                landed[(k, reg)] = cycle
                plan.append(("write", k, (k, reg), cycle))

        # copies: those to one destination take consecutive switch cycles in source
        # cluster order, from the first wait at which all of them fit. An older write
        # of a copy's register that lands after its earliest receive cycle holds the bundle.
        by_destination = {}
        for k, slot in enumerate(slots):
            target = copy_of(k, slot)
            if target is None:
                continue
            if t + shift + COPY_SEND_STAGE < self.send_free[k]:
                return None
            writes = slot["alu_mask"] != 0
            if writes and self.last_write.get(target, -1) > t + shift + COPY_WRITE_STAGE:
                return None
            by_destination.setdefault(target[0], []).append((k, target, writes))

        for cluster, copies in by_destination.items():
            for first in range(self.max_copy_wait + 1):
                if first + len(copies) - 1 > self.max_copy_wait:
                    return None
                fits = True
                for rank, (k, target, writes) in enumerate(copies):
                    hop = t + shift + COPY_SWITCH_STAGE + first + rank
                    cycle = t + shift + COPY_WRITE_STAGE + first + rank
                    if (cluster, hop) in self.switch_port:
                        fits = False
                    if writes and ((cluster, target[1] % BANKS, cycle) in self.bank_port or
                                   (cluster, target[1] % BANKS, cycle) in ports or
                                   landed.get(target, -1) >= cycle):
                        fits = False
                if fits:
                    break
            else:
                return None
            for rank, (k, target, writes) in enumerate(copies):
                wait = first + rank
                switch.add((cluster, t + shift + COPY_SWITCH_STAGE + wait))
                if writes:
                    cycle = t + shift + COPY_WRITE_STAGE + wait
                    ports.add((cluster, target[1] % BANKS, cycle))
                    landed[target] = cycle
                plan.append(("copy" if writes else "empty copy", k, target, wait))
        return ports, switch, plan

    def _insert_copies(self, slots):
        last = None
        for k, name, cluster, reg in remote_operands(slots):
            t = max(self.next_free, self.ready.get((cluster, reg), 0))
            while True:
                hop = t + COPY_SWITCH_STAGE
                if (k, hop) not in self.switch_port and t + COPY_SEND_STAGE >= self.send_free[cluster]:
                    break
                t += 1
            self.switch_port.add((k, hop))
            self.send_free[cluster] = hop
            self.next_free = t + 1
            self.inserted += 1
            last = t
        return last

    def issue(self, bundle):
        slots = normalize(bundle)
        reads = read_cycles(slots)
        last_copy = self._insert_copies(slots)
        t = self._earliest(slots)
        if last_copy is not None:
            t = max(t, last_copy + self.distance["copy"])
        give_up = t + ISSUE_HORIZON
        while True:
            placed = self._place(slots, t, reads)
            if placed is not None:
                break
            t += 1
            if t > give_up:
                raise ModelError("no issue cycle places the bundle's writes and copies, it never issues")
        ports, switch, plan = placed
        self.bank_port |= ports
        self.switch_port |= switch
        shift = reads - 1

        # availability of results
        for k, slot in enumerate(slots):
            if not slot["valid"]:
                continue
            if slot["mac_op"] in MAC_WRITES_ACC:
                self.acc_ready[k] = t + shift + self.distance["accumulate"]
            # A later write of a register never makes an older, slower one readable sooner.
            for kind, reg in local_writes(k, slot):
                source = {"mac": "product", "alu": "alu", "sin": "stream_in"}[kind]
                ready = t + shift + self.distance[source]
                self.ready[(k, reg)] = max(self.ready.get((k, reg), 0), ready)
        for kind, k, target, detail in plan:
            if kind == "write":
                self.last_write[target] = detail
                continue
            self.send_free[k] = t + shift + COPY_SWITCH_STAGE + detail
            if kind == "copy":
                ready = t + shift + self.distance["copy"] + detail
                self.ready[target] = max(self.ready.get(target, 0), ready)
                self.last_write[target] = t + shift + COPY_WRITE_STAGE + detail

        # structural
        self.next_free = t + reads
        if any(slot["mac_op"] in MAC_ACTIVE for slot in slots):
            self.mac_free = t + shift + (2 if self.mac_lanes == 4 else 1)

        # counts
        for k, slot in enumerate(slots):
            self.counts["mac"] += slot["mac_op"] in MAC_READS_AB
            self.counts["alu"] += slot["alu_op"] in ALU_ACTIVE
            self.counts["copy"] += copy_of(k, slot) is not None
        self.counts["stream_in"] += any(slot["sin_en"] for slot in slots)
        self.counts["stream_out"] += any(slot["alu_sout"] for slot in slots)
        return t
