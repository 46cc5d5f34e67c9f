# Helvite-DPD bit-exact model

import math

CORR_DEPTH = 3
TICK_PS = 1000
HCLK_PS = 5000
HCLK_PHASE_PS = 2300

# inverse sine segments
SEGMENT_BASE = [0, 512, 1024, 1536, 1792, 1920, 1984, 2016, 2032, 2040]
SEGMENT_WIDTH = [9, 9, 9, 8, 7, 6, 5, 4, 3, 3]
SEGMENT_VALUE = [0, 327, 678, 1098, 1379, 1574, 1710, 1807, 1875, 1925, 2032]

# register map
ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_SCRATCH = 0x0008
ADDR_CTRL = 0x0010
ADDR_ADAPT = 0x0020
ADDR_DELAY = 0x0024
ADDR_GAIN = 0x0028
ID_VALUE = 0x48440001

# ADAPT clip guard bits
ADAPT_CLIP = 1 << 16
ADAPT_CLIPPED = 1 << 24
MONITOR_FULL_SCALE = 4095

# expected responses
RESP_OKAY = 0
RESP_ERROR = 1
RESP_ANY = 2


def hclk_time(edge):
    return edge * HCLK_PS + HCLK_PHASE_PS


def first_hclk_after(time_ps):
    return (time_ps - HCLK_PHASE_PS) // HCLK_PS + 1


def first_tick_after(time_ps):
    return (time_ps // TICK_PS + 1) * TICK_PS


def sign(value):
    return (value > 0) - (value < 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign_unknown(monitor, target):
    return monitor == MONITOR_FULL_SCALE and target > MONITOR_FULL_SCALE


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def inverse_sine_offset(magnitude):
    segment = 9
    while SEGMENT_BASE[segment] > magnitude:
        segment -= 1
    offset = magnitude - SEGMENT_BASE[segment]
    rise = SEGMENT_VALUE[segment + 1] - SEGMENT_VALUE[segment]
    return (SEGMENT_VALUE[segment] + ((offset * rise) >> SEGMENT_WIDTH[segment]) + 8) >> 4


INVERSE_SINE = [inverse_sine_offset(m) for m in range(2048)]


def inverse_sine(field):
    if field > 0:
        return 128 + INVERSE_SINE[field]
    if field < 0:
        return 128 - INVERSE_SINE[-field]
    return 128


def pattern_entries(word):
    return [(signed(word >> (24 * e), 12), signed(word >> (24 * e + 12), 12)) for e in range(5)]


def table_address(arm, tap, index):
    return 0x0400 + 0x200 * arm + 0x40 * tap + 4 * index


def pattern_address(group, slice_index, word, part):
    return 0x8000 + 0x1000 * (4 * group + slice_index) + 0x10 * word + 4 * part


def dac_word(cycle_even, cycle_odd):
    # cycle_x: list of 8 lanes of (code I, code Q)
    word = 0
    for half, lanes in enumerate((cycle_even, cycle_odd)):
        for lane in range(8):
            for arm in range(2):
                bit = 64 * (lane % 4) + 32 * half + 16 * (lane // 4) + 8 * arm
                word |= lanes[lane][arm] << bit
    return word


MIDSCALE_CYCLE = [(128, 128)] * 8
MIDSCALE_WORD = dac_word(MIDSCALE_CYCLE, MIDSCALE_CYCLE)


def decode(op):
    """Where a transfer goes: local, dsp, engine, error or idle."""
    addr = op.addr
    if op.htrans != 2 or not op.hsel:
        return "idle"
    if op.size != 2 or addr & 3:
        return "error"
    if addr == ADDR_ID or addr == ADDR_STATUS:
        return "error" if op.write else "local"
    if addr == ADDR_SCRATCH:
        return "local"
    if addr == ADDR_CTRL:
        return "dsp"
    if addr in (ADDR_ADAPT, ADDR_DELAY, ADDR_GAIN):
        return "engine"
    if 0x0400 <= addr <= 0x07FC:
        tap = (addr >> 6) & 7
        return "engine" if tap < CORR_DEPTH else "error"
    if addr >= 0x8000:
        return "dsp"
    return "error"


def segment_at(segments, time_ps):
    found = None
    for segment in segments:
        if segment.t0 - 40 * TICK_PS <= time_ps:
            found = segment
    return found


def landing_ps(side, h0, segments):
    """Edge at which the receiver acts on a request raised at hclk edge h0 + 1."""
    h1 = hclk_time(h0 + 1)
    if side == "dsp":
        return first_tick_after(h1) + 2 * TICK_PS
    segment = segment_at(segments, h1)
    first = segment.t0 + ((h1 - segment.t0) // (2 * TICK_PS) + 1) * 2 * TICK_PS
    return first + 4 * TICK_PS


def table_slot_ps(land, segments):
    segment = segment_at(segments, land)
    return land if ((land - segment.t0) // TICK_PS) % 4 == 2 else land + 2 * TICK_PS


class Op:
    """One AHB transfer as the bench issues it."""

    def __init__(self, cycle, addr, write=False, wdata=0, size=2, check=True, resolve=None, htrans=2, hsel=1):
        self.cycle = cycle
        self.htrans = htrans
        self.hsel = hsel
        self.addr = addr
        self.write = write
        self.wdata = wdata
        self.size = size
        self.check = check
        self.resolve = resolve
        self.resp = RESP_OKAY
        self.waits = None
        self.rdata = 0
        self.rdata_valid = False
        self.land_ps = None
        self.landed = False
        self.side = None
        self.near_reset = None
        self.after_ack = False


class Scenario:
    def __init__(self, name):
        self.name = name
        self.resets = []
        self.hresets = []
        self.ops = []
        self.end_ps = 0
        self.pre_word = (0, 0)
        self.pre_monitor = 0
        self.framer = lambda segment, j, time_ps: (0, 0)
        self.plant_delay = 8
        self.plant_position = 0
        self.plant_scale = 2000
        self.plant_offset = 0
        self.labels = []
        self.description = ""


class Segment:
    def __init__(self, t0_ps, rise_ps):
        self.t0 = t0_ps
        self.rise = rise_ps
        self.stop = None
        self.fall = None
        self.hclk_reset_edges = None
        # first hclk address phase that sees READY
        self.ready_edge = first_hclk_after(first_hclk_after(t0_ps + 34 * TICK_PS) * HCLK_PS + HCLK_PHASE_PS) + 1


def reset_timeline(resets, end_ps):
    """Tick 0 of each segment and the tick at which the following reset stops the clocks."""
    segments = []
    previous = None
    for fall, rise in resets:
        rise_edge = first_tick_after(rise)
        t0 = rise_edge + 13 * TICK_PS
        if previous is not None:
            assert fall > previous.t0, "reset inside a start sequence"
            seen = first_tick_after(fall) + 2 * TICK_PS
            if ((seen - previous.t0) // TICK_PS) % 2 == 0:
                seen += TICK_PS
            previous.stop = seen
            previous.fall = fall
            t0 = max(t0, seen + (15 + 14) * TICK_PS)
        segment = Segment(t0, rise)
        # hclk edges that see the slave's view of rst_n low, two edges behind
        # hclk_rst_n because of the slave's own synchronizer
        low_from = first_hclk_after(fall) + 2 if previous is not None else 0
        low_to = first_hclk_after(rise) + 3
        segment.hclk_reset_edges = (low_from, low_to)

        # the READY synchronizer needs two edges after the view is released
        segment.ready_edge = max(segment.ready_edge, low_to + 3)
        segments.append(segment)
        previous = segment
    previous.stop = end_ps + TICK_PS
    return segments


class Model:
    def __init__(self, scenario, pattern=None):
        self.scenario = scenario
        self.sram = pattern if pattern is not None else {}
        self.staging = [0, 0, 0]
        self.scratch = 0
        self.records = {}
        self.segments = reset_timeline(scenario.resets, scenario.end_ps)
        self.dac = []
        self.framer_words = []
        self.monitor = []
        self.updates = []
        self.decisions = []

    def hreset_edges(self):
        edges = set()
        for start, length in self.scenario.hresets:
            edges.update(range(start, start + length))
        return edges

    def plan_ops(self):
        scenario = self.scenario
        hreset_edges = self.hreset_edges()
        hreset_starts = [(start, length) for start, length in scenario.hresets]
        events = []
        for op in scenario.ops:
            events.append((op.cycle, 1, op))
        for start, length in hreset_starts:
            events.append((start, 0, None))
        events.sort(key=lambda e: (e[0], e[1]))
        scratch_writes = []
        for edge, kind, op in events:
            if op is None:
                scratch_writes.append((edge, None))
                continue
            op.side = decode(op)
            h0 = op.cycle
            assert h0 not in hreset_edges, "op issued in ahb_hresetn"
            dropped_at = None
            for start, length in hreset_starts:
                if h0 < start <= h0 + 9:
                    dropped_at = start
            raised = dropped_at is None or h0 + 1 < dropped_at
            if dropped_at is not None:
                op.check = False
            if op.side == "idle":
                op.waits = 0
                continue
            if op.side == "error":
                op.resp = RESP_ERROR
                op.waits = 1
                continue
            if op.side == "local":
                op.waits = 0
                if op.addr == ADDR_ID:
                    op.rdata = ID_VALUE
                elif op.addr == ADDR_STATUS:
                    ready = self.ready_at(h0)
                    if ready is None:
                        op.check = False
                    else:
                        op.rdata = int(ready)
                elif op.write:
                    if raised:
                        scratch_writes.append((h0 + 1, op.wdata))
                else:
                    op.rdata = self.scratch_value(scratch_writes, h0)
                continue
            state, segment = self.handshake_state(op, h0)
            if state == "refused":
                # refused in the address phase, so no handshake starts
                op.resp = RESP_ERROR
                op.waits = 1
                continue
            if state == "error":
                op.resp = RESP_ERROR
                continue
            if state == "any":
                op.near_reset = segment
            if not raised:
                op.check = False
                continue
            op.land_ps = landing_ps(op.side, h0, self.segments)
            if op.write and op.addr == ADDR_DELAY and (op.wdata & 0x7F) < 2:
                op.resp = RESP_ERROR
                op.land_ps = None

    def scratch_value(self, writes, h0):
        value = 0
        for edge, data in writes:
            if edge <= h0:
                value = 0 if data is None else data
        return value

    def ready_at(self, h0):
        """READY as an address phase at hclk edge h0 sees it.

        READY is low from the first hclk edge that sees the slave's view of
        rst_n asserted until the segment's ready edge, because the clk_dsp side
        is in reset or clearing its tables all that time.
        """
        ready = None
        for segment in self.segments:
            low_from, _ = segment.hclk_reset_edges
            if h0 >= low_from:
                ready = h0 >= segment.ready_edge
        return ready

    def handshake_state(self, op, h0):
        for index, segment in enumerate(self.segments):
            low_from, low_to = segment.hclk_reset_edges
            if low_from <= h0 <= low_to:
                return "refused", index
            if low_from <= h0 + 3 and h0 + 1 <= low_to:
                return "error", index
            if low_from <= h0 + 9 and h0 < low_from:
                return "any", index
        return ("ok" if self.ready_at(h0) else "refused"), None

    def receiver_times(self, op, request_edge):
        """Act and acknowledge of the receiver for a request raised at hclk edge request_edge."""
        act = landing_ps(op.side, request_edge - 1, self.segments)
        if op.write and 0x0400 <= op.addr <= 0x07FC:
            act = table_slot_ps(act, self.segments)
        ack = act
        if op.addr >= 0x8000 and not op.write and op.resp != RESP_ERROR:
            ack += 4 * TICK_PS
        return act, ack

    def settle_near_reset(self):
        """Expected outcome of the accesses that a reset may cut short.

        Every such access ends with ERROR unless it completes before the slave
        sees the reset. If it completes with OKAY, a read returns what its
        receiver took at the act, which the receiver holds through its reset.
        """
        free_edge = {}
        for op in sorted(self.scenario.ops, key=lambda op: op.cycle):
            if op.land_ps is None:
                continue

            # Find where the request can rise. A request waits in HS_PENDING
            # until the slave sees the previous acknowledge to the same side
            # fall. The model does not time that wait, so such an access keeps
            # only the checks that hold for any later act. One edge of margin
            # covers the slave's sampling of the falling acknowledge.
            h0 = op.cycle
            pending = free_edge.get(op.side, h0) > h0
            request_edge = max(h0 + 1, free_edge.get(op.side, h0) + 1)
            _, ack = self.receiver_times(op, request_edge)
            drop = first_hclk_after(ack) + 2
            ack_low = first_hclk_after(landing_ps(op.side, drop - 1, self.segments)) + 1
            free_edge[op.side] = ack_low + 1
            if op.near_reset is None or not op.check:
                continue

            # Judge from the receiver's acknowledge against the clock stop.
            # The load unit still acts at the tick of the stop, which the
            # model does not land, so an acknowledge within a tick of the
            # stop settles nothing but a refusal.
            stop = self.segments[op.near_reset - 1].stop
            _, ack = self.receiver_times(op, h0 + 1)
            op.after_ack = self.scenario.resets[op.near_reset][0] > ack
            refused = op.resp == RESP_ERROR
            if op.addr >= 0x8000 and not op.landed:
                refused = not self.segments[op.near_reset - 1].final_load
            if refused or ack >= stop + 2 * TICK_PS:
                op.resp = RESP_ERROR
            elif pending or ack > stop - 2 * TICK_PS:
                op.check = False
            else:
                assert op.landed and (op.write or op.rdata_valid)
                op.resp = RESP_ANY

    # datapath and engine
    def run(self):
        self.plan_ops()
        landings = {}
        for op in self.scenario.ops:
            if op.land_ps is not None:
                landings.setdefault(op.land_ps, []).append(op)
        self.landings = landings
        for index, segment in enumerate(self.segments):
            self.run_segment(index, segment)
        self.settle_near_reset()
        return self

    def run_segment(self, index, segment):
        scenario = self.scenario
        depth = CORR_DEPTH
        t0 = segment.t0
        last_tick = (segment.stop - t0) // TICK_PS - 1
        if index == len(self.segments) - 1:
            last_tick = (scenario.end_ps - t0) // TICK_PS
        self.segment_index = index

        ctrl_load = 0
        adapt_enable = 0
        adapt_mu = 0
        adapt_pos = 0
        adapt_clip = 0
        clipped = 0
        delay = 2
        gain = 0
        fill = 0
        master = [[[0] * 16 for _ in range(depth)] for _ in range(2)]
        if not hasattr(self, "replica"):
            self.replica = [[[0] * 16 for _ in range(depth)] for _ in range(2)]
        replica = self.replica
        commits = {}
        pending_table = {}

        words = []
        load = {}
        response = {}
        field = {}
        code = {}
        output = {}
        capture_pos = {}
        windows = {}
        samples = {}
        monitor_values = []

        def zero_response():
            return [[(0, 0)] * 5 for _ in range(8)]

        def lane_fields(c):
            now = response.get(c)
            one = response.get(c - 1)
            two = response.get(c - 2)
            fields = [None] * 8
            for k in range(4):
                a0, b0 = now[k], now[4 + k]
                a1, b1 = one[k], one[4 + k]
                a2, b2 = two[k], two[4 + k]
                low = [a0[0][arm] + a1[1][arm] + a2[2][arm] + b1[0][arm] + b2[1][arm] for arm in range(2)]
                high = [a0[3][arm] + a1[4][arm] + b0[2][arm] + b1[3][arm] + b2[4][arm] for arm in range(2)]
                fields[k] = tuple(clamp(v, -2047, 2047) for v in low)
                fields[k + 4] = tuple(clamp(v, -2047, 2047) for v in high)
            return fields

        for c in range(-2, 0):
            response[c] = [zero_response()[0]] * 8
        for c in range(-20, 0):
            code[c] = [(128, 128)] * 8
            output[c] = [(128, 128)] * 8

        for tick in range(0, last_tick + 1):
            now_ps = t0 + tick * TICK_PS
            landings_now = self.landings.get(now_ps, [])
            restart = any(op.write and op.addr in (ADDR_ADAPT, ADDR_DELAY) for op in landings_now)

            # take read data before the edge
            for op in landings_now:
                op.landed = True
                if op.write:
                    continue
                addr = op.addr
                if addr == ADDR_CTRL:
                    op.rdata = ctrl_load
                elif addr == ADDR_ADAPT:
                    op.rdata = adapt_enable | (adapt_mu << 4) | (adapt_pos << 8)
                    op.rdata |= (ADAPT_CLIP if adapt_clip else 0) | (ADAPT_CLIPPED if clipped else 0)
                elif addr == ADDR_DELAY:
                    op.rdata = delay
                elif addr == ADDR_GAIN:
                    op.rdata = gain
                elif 0x0400 <= addr <= 0x07FC:
                    arm, tap, entry = (addr >> 9) & 1, (addr >> 6) & 7, (addr >> 2) & 15
                    op.rdata = master[arm][tap][entry] & 0xFFFFFFFF
                elif addr >= 0x8000:
                    if not ctrl_load:
                        op.resp = RESP_ERROR
                    else:
                        key = ((addr >> 12) & 7, (addr >> 4) & 0xFF)
                        op.rdata = (self.sram.get(key, 0) >> (32 * ((addr >> 2) & 3))) & 0xFFFFFFFF
                op.rdata_valid = True

            # clear CLIPPED on a read of ADAPT, before a skip at this tick sets it again
            if any(not op.write and op.addr == ADDR_ADAPT for op in landings_now):
                clipped = 0

            # a table write that lands on an AHB slot is written at that edge
            for op in landings_now:
                if op.write and 0x0400 <= op.addr <= 0x07FC and tick % 4 == 2:
                    if op.resolve is not None:
                        op.resolve(self, op, tick, master, samples)
                        op.resolve = None
                    pending_table.setdefault(tick, []).append(op)

            # engine on clk_dac
            message = []
            if tick % 2 == 0:
                if tick <= 30:
                    entry = tick // 2
                    for arm in range(2):
                        for tap in range(depth):
                            master[arm][tap][entry] = 0
                            message.append((arm, tap, entry, 0))
                if tick % 4 == 0 and tick >= 4:
                    i = tick // 4 - 1
                    sample = samples.pop(i, None)
                    made = sample is not None and not sample["cancelled"]

                    # skip an update of unknown sign, with CLIP as it stood before this tick
                    if made:
                        skip = adapt_clip and sign_unknown(sample["monitor"], sample["target"])
                        self.decisions.append((index, i, tick, sample["monitor"], sample["target"], not skip))
                        if skip:
                            made = False
                            clipped = 1
                    if made:
                        mu = 1 << adapt_mu
                        step = sign(sample["error"])
                        for arm in range(2):
                            record = sample["record"][arm]
                            for tap in range(depth):
                                entry = record["index"][tap]
                                value = clamp(master[arm][tap][entry] - mu * step * sign(record["field"]), -128, 127)
                                master[arm][tap][entry] = value
                                message.append((arm, tap, entry, value))
                        self.updates.append((index, i, tick, sample["error"]))
                if tick % 4 == 2:
                    for op in pending_table.pop(tick, []):
                        arm, tap, entry = (op.addr >> 9) & 1, (op.addr >> 6) & 7, (op.addr >> 2) & 15
                        value = signed(op.wdata, 8)
                        master[arm][tap][entry] = value
                        message.append((arm, tap, entry, value))
                    # record write, window of word w - 5
                    w = (tick - 2) // 4
                    window = windows.pop(w - 5, None)
                    if window is None:
                        window = {"valid": 0, "pos": 0, "record": None}
                    self.records[w % 128] = window
                    base = 0 if restart else fill
                    if window["valid"] and window["pos"] == adapt_pos:
                        fill = min(base + 1, 127)
                    else:
                        fill = 0
                if tick % 4 == 0:
                    i = tick // 4 + 1
                    if adapt_enable and fill >= delay - 1:
                        record = self.records[(i - delay) % 128]
                        assert record["valid"]
                        samples[i] = {"record": record["record"], "cancelled": False}
                    sample = samples.get(tick // 4)
                    if sample is not None:
                        record = sample["record"]
                        power = record[0]["field"] ** 2 + record[1]["field"] ** 2
                        sample["target"] = (gain * power) >> 24
                if tick % 4 == 2:
                    sample = samples.get((tick - 2) // 4)
                    if sample is not None:
                        sample["error"] = sample["monitor"] - sample["target"]
            if message:
                commits.setdefault(tick + 4, []).extend(message)

            # correction and output for cycle tick - 16
            c = tick - 16
            if c >= 0:
                use_tables = c + 15 >= 34
                lanes = []
                for lane in range(8):
                    pair = []
                    for arm in range(2):
                        other = 1 - arm
                        total = 0
                        if use_tables:
                            for tap in range(depth):
                                n = lane - tap
                                source = code[c][n] if n >= 0 else code[c - 1][n + 8]
                                total += replica[arm][tap][source[other] >> 4]
                        value = clamp(code[c][lane][arm] + ((total + 2) >> 2), 0, 255)
                        pair.append(value)
                    lanes.append(tuple(pair))
                if load[c]:
                    lanes = [(128, 128)] * 8
                output[c] = lanes
                # drive window of the capture sample
                j, q = divmod(c, 4)
                position = capture_pos.get(j)
                if position is not None and position // 8 == q:
                    lane = position % 8
                    record = []
                    for arm in range(2):
                        other = 1 - arm
                        indices = []
                        for tap in range(depth):
                            n = lane - tap
                            source = code[c][n] if n >= 0 else code[c - 1][n + 8]
                            indices.append(source[other] >> 4)
                        record.append({"field": field[c][lane][arm], "index": indices})
                    valid = int(words[j][1] and not load[c])
                    windows[j] = {"valid": valid, "pos": position, "record": record}

            # inverse sine for cycle tick - 14
            c = tick - 14
            if c >= 0:
                field[c] = lane_fields(c)
                code[c] = [tuple(inverse_sine(f) for f in lane) for lane in field[c]]

            # pattern read for cycle tick - 8
            c = tick - 8
            if c >= 0:
                j, q = divmod(c, 4)
                data, strobe = words[j]
                if strobe and not load[c]:
                    slices = []
                    for group in range(2):
                        address = (data >> (16 * q + 8 * group)) & 0xFF
                        for k in range(4):
                            word = self.sram.get((4 * group + k, address))
                            if word is None:
                                raise ValueError(f"valid cycle {c} of segment {index} reads unloaded pattern word")
                            slices.append(pattern_entries(word))
                    response[c] = slices
                else:
                    response[c] = [zero_response()[0]] * 8

            # capture position for word (tick - 11) / 4
            if tick % 4 == 3 and tick >= 11:
                capture_pos[(tick - 11) // 4] = adapt_pos

            # land register writes
            for op in landings_now:
                if op.resolve is not None:
                    op.resolve(self, op, tick, master, samples)
                if not op.write:
                    continue
                addr = op.addr
                data = op.wdata
                if addr == ADDR_CTRL:
                    ctrl_load = data & 1
                elif addr == ADDR_ADAPT:
                    adapt_enable, adapt_mu, adapt_pos = data & 1, (data >> 4) & 3, (data >> 8) & 31
                    adapt_clip = (data >> 16) & 1
                elif addr == ADDR_DELAY:
                    delay = data & 0x7F
                elif addr == ADDR_GAIN:
                    gain = data & 0xFFFF
                elif 0x0400 <= addr <= 0x07FC:
                    if tick % 4 != 2:
                        pending_table.setdefault(tick + 2, []).append(op)
                elif addr >= 0x8000:
                    if not ctrl_load:
                        op.resp = RESP_ERROR
                        continue
                    part = (addr >> 2) & 3
                    if part < 3:
                        self.staging[part] = data
                    else:
                        key = ((addr >> 12) & 7, (addr >> 4) & 0xFF)
                        value = self.staging[0] | (self.staging[1] << 32) | (self.staging[2] << 64)
                        value |= (data & 0xFFFFFF) << 96
                        self.sram[key] = value
            if restart:
                # a record written at this tick already counted after the restart
                if tick % 4 != 2:
                    fill = 0
                for i, sample in samples.items():
                    if 4 * i - 4 <= tick <= 4 * i + 3:
                        sample["cancelled"] = True

            # load mode seen by the pattern address register of cycle tick - 6
            load[tick - 6] = ctrl_load

            # commit replicas
            for arm, tap, entry, value in commits.pop(tick, []):
                replica[arm][tap][entry] = value

            # forwarded clocks
            if tick % 2 == 0:
                k = tick // 2
                self.dac.append((index, k, dac_word(output[2 * k - 20], output[2 * k - 19])))
            if tick % 4 == 0:
                j = tick // 4
                word = scenario.framer(index, j, now_ps)
                words.append(word)
                self.framer_words.append(word)
                value = self.plant(index, j, output)
                monitor_values.append(value)
                self.monitor.append(value)
                # monitor sample j + 1 is launched on this edge
                pending = samples.get(j + 1)
                if pending is not None:
                    pending["monitor"] = value

            # drop old state
            for table in (response, field, code, load):
                table.pop(tick - 60, None)
            output.pop(tick - 1200, None)

        segment.dac_edges = last_tick // 2 + 1
        segment.fr_edges = last_tick // 4 + 1
        segment.final_load = ctrl_load

    def plant(self, index, edge, output):
        scenario = self.scenario
        word = edge + 1 - scenario.plant_delay - 5
        if word < 0:
            return 0
        c = 4 * word + scenario.plant_position // 8
        lanes = output.get(c)
        if lanes is None:
            return 0
        code_i, code_q = lanes[scenario.plant_position % 8]
        power = PLANT_FIELD[code_i] ** 2 + PLANT_FIELD[code_q] ** 2
        return clamp(((scenario.plant_scale * power) >> 30) + scenario.plant_offset, 0, 4095)


# modulator field per code, in units of 2^-15
PLANT_FIELD = [round(32768 * math.sin(math.pi / 2 * (code - 128) / 127)) for code in range(256)]


def check_inverse_sine():
    assert INVERSE_SINE[0] == 0 and INVERSE_SINE[2047] == 126
    assert all(INVERSE_SINE[m] <= INVERSE_SINE[m + 1] for m in range(2047))
    worst, at = 0.0, 0
    for m in range(2048):
        ideal = 127 * (2 / math.pi) * math.asin(m / 2047)
        if abs(INVERSE_SINE[m] - ideal) > worst:
            worst, at = abs(INVERSE_SINE[m] - ideal), m
    for i in range(10):
        assert SEGMENT_VALUE[i] == round(16 * 127 * (2 / math.pi) * math.asin(SEGMENT_BASE[i] / 2047))
    return worst, at


if __name__ == "__main__":
    worst, at = check_inverse_sine()
    print(f"inverse sine: largest error {worst:.2f} codes at m = {at}")
