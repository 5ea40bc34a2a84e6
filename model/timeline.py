# Cycle-level timeline of the testbench and the block's acceptance rules

import math

import numpy as np

import zfft_model as model

# Testbench program opcodes
OP_SAMPLES = 1
OP_TRIGGER = 2
OP_READY = 3
OP_RING_GO = 4
OP_CORE_RESET_ON = 5
OP_CORE_RESET_OFF = 6
OP_WAIT_READOUT = 7
OP_CHECK_ARMED = 8
OP_FIGURE = 9
OP_SCAN_MODE = 10
OP_STALL = 11
OP_RELEASE_LAST = 12
OP_CHECK_OFFER = 13
OP_END = 15

SAMPLES_OFF = 0
SAMPLES_FULL = 1
SAMPLES_GAPS = 2

READY_LOW = 0
READY_HIGH = 1
READY_STALLS = 2

# Margins on timing that the interface leaves open, in core cycles
START_EARLY = 1          # reading starts at least this long after S+N+1 is taken
START_LATE = 6           # and at most this long, when nothing else holds it
DECISION_AGE_LATE = 4    # "decision at least two cycles old", late bound
TAKE_LATE = 4            # update taken within 3 periods of the request arriving
WINDOW_READ_LAG = 64     # window reads trail the queue by the resampler's depth
RING_QUIET_EDGES = 12    # ring edges after a ring reset before the next update

WAIT_GAP = 1 << 30       # cycle gap that stands for a wait of unknown length
CORE_RESET_MARGIN_PS = 2000   # ring edges this close to a rst_core_n edge are left open

# Configuration ring: 85 field bits under one status bit
FIELD_BITS = 85
RING_BITS = 86
FIELD_MASK = (1 << FIELD_BITS) - 1


def xorshift16(state):
    state ^= (state << 7) & 0xFFFF
    state ^= state >> 9
    state ^= (state << 8) & 0xFFFF
    return state & 0xFFFF


def ring_word(enable, holdoff, depth, records, write=0, address=0, data=0):
    assert 0 <= holdoff < (1 << 32) and 0 <= depth < 1024 and 1 <= records <= 65536
    return ((enable & 1) << 84) | (holdoff << 52) | (depth << 42) | ((records - 1) << 26) \
        | ((write & 1) << 25) | ((address & 511) << 16) | (data & 0xFFFF)


def decode_word(word):
    return {
        "enable": (word >> 84) & 1,
        "holdoff": (word >> 52) & 0xFFFFFFFF,
        "depth": (word >> 42) & 0x3FF,
        "records": ((word >> 26) & 0xFFFF) + 1,
        "write": (word >> 25) & 1,
        "address": (word >> 16) & 0x1FF,
        "data": word & 0xFFFF,
    }


DEFAULT_CONFIG = {"enable": 0, "holdoff": 0, "depth": 0, "records": 1}


class CaseError(Exception):
    """The scenario asks for an outcome that the specification leaves open."""


class Record:
    def __init__(self, start, frac, decision, acquisition, window):
        self.start = start
        self.frac = frac
        self.decision = decision
        self.acquisition = acquisition
        self.window = window
        self.arrive = None
        self.start_lo = None
        self.start_hi = None

    @property
    def end_lo(self):
        return None if self.start_lo is None else self.start_lo + model.N

    @property
    def end_hi(self):
        return None if self.start_hi is None else self.start_hi + model.N


class Acquisition:
    def __init__(self, config, ordinal):
        self.records_wanted = config["records"]
        self.depth = config["depth"]
        self.holdoff = config["holdoff"]
        self.ordinal = ordinal
        self.records = []
        self.closed = False


class Update:
    """One ring update as the core sees it."""

    def __init__(self, edge_ps, word, request_cycle):
        self.edge_ps = edge_ps
        self.word = word
        self.fields = decode_word(word)
        self.request_cycle = request_cycle
        self.state = "sent"        # sent, ignored, lost, taking, taken
        self.status = 1            # what the ring shows for it in bit 85
        self.take_lo = None
        self.take_hi = None
        self.write_lo = None
        self.write_hi = None
        self.done_hi = None        # cycle by which the core's acknowledge is up
        self.dropped = False       # request cleared by a ring reset with the write still waiting
        self.number = 0


class Case:
    """Builds one run's program and computes what the block must do."""

    def __init__(self, name, samples, ring_period_ps=20000, ring_offset_ps=None,
                 seed=1, window_lag=WINDOW_READ_LAG):
        self.name = name
        self.core_ps = 12000
        self.ring_ps = ring_period_ps
        self.ring_offset = ring_offset_ps if ring_offset_ps is not None else ring_period_ps // 2 + 500
        assert self.ring_offset % 1000 == 500 and 0 < self.ring_offset < self.ring_ps
        assert self.ring_ps % 2000 == 0
        self.align_ps = self.core_ps * self.ring_ps // math.gcd(self.core_ps, self.ring_ps)
        self.samples = samples
        self.seed = seed
        self.window_lag = window_lag

        # program and files
        self.ops = []
        self.last_op_cycle = 0
        self.ring_entries = []
        self.windows = []

        # time: `cycle` is the index of the next core negedge, `segment_start` that of
        # the segment's aligned negedge
        self.cycle = 0
        self.segment_start = 0
        self.segment_index = 0
        self.core_reset = True
        self.core_resets = [[None, None]]   # rst_core_n low from, to (segment ps)
        self.scan_mode = 0
        self.core_live = 0
        self.live_since = 0
        self.pending_trigger = None
        self.trigger_now = None

        # samples
        self.sample_mode = SAMPLES_OFF
        self.last_valid = False
        self.sample_lfsr = seed & 0xFFFF or 1
        self.taken = 0
        self.take_cycle = {}

        # ring
        self.ring_free_ps = 0
        self.ring_live = 0
        self.ring_sr = 0
        self.quiet = []
        self.updates = []
        self.active_updates = []
        self.scheduled = []
        self.ring_events = []
        self.update_count = 0

        # core state
        self.config = dict(DEFAULT_CONFIG)
        self.config_changes = []
        self.aligner = model.Aligner()
        self.records = []
        self.acquisition = None
        self.acquisitions = []
        self.readout_pending = False
        self.readout_end = None
        self.hold_last = True
        self.last_bin_held = False
        self.ready_mode = READY_HIGH
        self.stall_positions = range(0)
        self.window = np.full(model.N, -1, dtype=np.int64)
        self.window_writes = []
        self.trigger_ops = []
        self.expected_spectra = []
        self.log = []

    # time helpers

    def seg_ps(self, cycle):
        return (cycle - self.segment_start) * self.core_ps

    def posedge_ps(self, cycle):
        return self.seg_ps(cycle) + self.core_ps // 2

    def first_posedge_after(self, ps):
        """Cycle whose posedge is the first one after segment time ps."""
        return self.segment_start + (ps - self.core_ps // 2) // self.core_ps + 1

    def ring_posedge(self, index):
        return self.ring_offset + index * self.ring_ps

    def ring_negedge(self, index):
        return self.ring_offset + self.ring_ps // 2 + index * self.ring_ps

    # program

    def emit(self, opcode, args=0):
        delay = self.cycle - self.last_op_cycle
        assert 0 <= delay < (1 << 24), f"{self.name}: op delay {delay} out of range"
        op = {"opcode": opcode, "delay": delay, "args": args, "cycle": self.cycle}
        self.ops.append(op)
        self.last_op_cycle = self.cycle
        return op

    def note(self, text):
        self.log.append(f"segment {self.segment_index:2d} clock {self.cycle - self.segment_start:6d}: {text}")

    # configuration as seen by a decision in `cycle`

    def config_candidates(self, cycle):
        changes = list(self.config_changes)
        for update in self.active_updates:
            waiting = self.waiting_write(update)
            if update.state == "sent" and waiting is not None and waiting.write_lo is not None:
                fields = {k: update.fields[k] for k in ("enable", "holdoff", "depth", "records")}
                changes.append(("update", waiting.write_lo, cycle + 1, fields))
        config = dict(DEFAULT_CONFIG)
        maybe = None
        for change in changes:
            kind, lo, hi, fields = change
            if hi < cycle:
                config = dict(DEFAULT_CONFIG) if kind == "reset" else {**config, **fields}
            elif lo <= cycle:
                if maybe is not None:
                    raise CaseError(f"{self.name}: two configuration changes open at cycle {cycle}")
                maybe = dict(DEFAULT_CONFIG) if kind == "reset" else {**config, **fields}
        return config, maybe

    # records and queue

    def queue_counts(self, cycle):
        most = least = 0
        for record in self.records:
            if record.end_hi is None or record.end_hi + 1 > cycle:
                most += 1
            if record.end_lo is None or record.end_lo - 1 > cycle:
                least += 1
        return least, most

    def queue_possibly_empty(self, cycle):
        return all(r.end_lo is not None and r.end_lo <= cycle for r in self.records)

    def queue_surely_empty(self, cycle):
        return all(r.end_hi is not None and r.end_hi < cycle for r in self.records)

    def update_record_times(self):
        previous = None
        for record in self.records:
            if record.start_lo is None:
                needed = record.start + model.N + 1
                if record.arrive is None and needed in self.take_cycle:
                    record.arrive = self.take_cycle[needed]
                if record.arrive is None:
                    break
                if previous is not None and previous.start_lo is None:
                    break
                prev_lo = previous.end_lo if previous else 0
                prev_hi = previous.end_hi if previous else 0
                record.start_lo = max(prev_lo, record.arrive + START_EARLY, record.decision + 2)
                record.start_hi = max(prev_hi, record.arrive + START_LATE,
                                      record.decision + DECISION_AGE_LATE)
            previous = record
        self.records = [r for r in self.records
                        if r.end_hi is None or r.end_hi + self.window_lag + 8 >= self.cycle]

    # trigger decision

    def evaluate(self, trigger, config, commit):
        count, frac, samples_taken = trigger["count"], trigger["frac"], trigger["taken"]
        acquisition = self.acquisition
        if acquisition is None:
            depth, holdoff, wanted = config["depth"], config["holdoff"], config["records"]
        else:
            depth, holdoff, wanted = acquisition.depth, acquisition.holdoff, acquisition.records_wanted
        aligner = self.aligner if commit else _copy_aligner(self.aligner)

        least, most = self.queue_counts(self.cycle)
        queue_pass = model.Aligner.queue_passes(most, acquisition is not None)
        if queue_pass != model.Aligner.queue_passes(least, acquisition is not None):
            raise CaseError(f"{self.name}: queue occupancy open at cycle {self.cycle}"
                            f" (between {least} and {most})")
        reasons = []
        if not (config["enable"] and not self.readout_open()):
            reasons.append("not armed")
        if not aligner.holdoff_passes(count, samples_taken):
            reasons.append("holdoff")
        if not aligner.window_passes(count, depth, samples_taken):
            reasons.append("ring window")
        if not queue_pass:
            reasons.append("queue full" if acquisition is not None else "queue not empty")
        accept = not reasons
        first = accept and acquisition is None
        key = (accept, first and (depth, holdoff, wanted))
        if commit and accept:
            aligner.accept(count, holdoff)
        return key, reasons, depth, wanted

    def decide(self, trigger):
        config, maybe = self.config_candidates(self.cycle)
        if maybe is not None:
            other, _, _, _ = self.evaluate(trigger, maybe, commit=False)
            mine, _, _, _ = self.evaluate(trigger, config, commit=False)
            if other != mine:
                raise CaseError(f"{self.name}: trigger at cycle {trigger['cycle']} meets a"
                                " configuration change in flight")
        key, reasons, depth, wanted = self.evaluate(trigger, config, commit=True)
        accept = key[0]
        op = trigger["op"]
        self.check_window_write_clear(trigger)
        if accept:
            if self.acquisition is None:
                self.acquisition = Acquisition(
                    {"depth": depth, "holdoff": key[1][1], "records": wanted},
                    len(self.acquisitions))
                self.acquisitions.append(self.acquisition)
            acquisition = self.acquisition
            if np.any(self.window < 0):
                raise CaseError(f"{self.name}: record accepted with window coefficients unset")
            start = (trigger["count"] - acquisition.depth) & model.COUNT_MASK
            record = Record(start, trigger["frac"], self.cycle, acquisition, self.window.copy())
            acquisition.records.append(record)
            self.records.append(record)
            op["args"] |= 1 << 56
            if len(acquisition.records) == 1:
                op["args"] |= 1 << 58
            if len(acquisition.records) == acquisition.records_wanted:
                acquisition.closed = True
                self.expected_spectra.append(acquisition)
                self.readout_pending = True
                self.readout_end = None
                self.acquisition = None
                op["args"] |= (1 << 57) | (1 << 59)
            elif maybe is None and config["enable"]:
                op["args"] |= (1 << 59) | (1 << 60)
        op["reasons"] = reasons
        self.note(f"trigger T={trigger['count']} K={trigger['taken']} f={trigger['frac']}: "
                  + ("accepted" if accept else "rejected (" + ", ".join(reasons) + ")"))

    def abort_if_disabled(self):
        """Clearing enable ends an open acquisition; its records are never offered."""
        if self.acquisition is None:
            return
        config, maybe = self.config_candidates(self.cycle)
        if config["enable"]:
            return
        acquisition = self.acquisition
        self.acquisition = None
        self.note(f"acquisition {acquisition.ordinal} aborted by enable 0 after"
                  f" {len(acquisition.records)} of {acquisition.records_wanted} records")

    def check_window_write_clear(self, trigger):
        for update in self.active_updates:
            if update.fields["write"] and update.state == "taking" \
                    and update.write_lo is not None \
                    and update.write_lo - 2 <= self.cycle \
                    and (update.write_hi is None or self.cycle <= update.write_hi + 2):
                raise CaseError(f"{self.name}: trigger at cycle {trigger['cycle']} meets a"
                                " window write that may or may not be done")

    # one core cycle: the negedge's drive and the following posedge

    def step(self):
        cycle = self.cycle
        self.core_live = self.next_core_live()
        if self.readout_end is not None and cycle >= self.readout_end + 2:
            self.readout_pending = False
            self.readout_end = None
        if self.core_live < 3:
            self.live_since = cycle + 1

        if self.core_live >= 1:
            self.abort_if_disabled()

        # decide the trigger taken at the previous edge
        if self.pending_trigger is not None:
            if self.core_live >= 1:
                self.decide(self.pending_trigger)
            self.pending_trigger = None

        # drive the sample for this edge
        if self.sample_mode == SAMPLES_GAPS:
            self.sample_lfsr = xorshift16(self.sample_lfsr)
        if self.sample_mode == SAMPLES_FULL:
            valid = not self.last_valid
        elif self.sample_mode == SAMPLES_GAPS:
            valid = (not self.last_valid) and (self.sample_lfsr & 3) != 0
        else:
            valid = False
        self.last_valid = valid
        if valid and self.core_live >= 3:
            self.take_cycle[self.taken] = cycle
            self.taken += 1

        # trigger driven at this edge
        if self.trigger_now is not None:
            if self.core_live >= 3:
                self.trigger_now["taken"] = self.taken
                self.pending_trigger = self.trigger_now
            else:
                self.trigger_now["op"]["reasons"] = ["core in reset"]
            self.trigger_now = None

        self.step_updates()
        self.update_record_times()
        self.cycle += 1

    def step_updates(self):
        cycle = self.cycle
        if not self.active_updates:
            return
        for update in self.active_updates:
            waiting = self.waiting_write(update)
            if update.state == "sent" and cycle >= update.request_cycle and self.core_live >= 3 \
                    and (waiting is None or waiting.write_hi is not None):
                update.state = "taking"
                update.take_lo = max(update.request_cycle, self.live_since)
                update.take_hi = update.take_lo + TAKE_LATE
                if waiting is not None:
                    update.take_lo = max(update.take_lo, waiting.write_lo)
                    update.take_hi = max(update.take_hi, waiting.done_hi + TAKE_LATE)
                if not update.fields["write"]:
                    update.done_hi = update.take_hi
                fields = {k: update.fields[k] for k in ("enable", "holdoff", "depth", "records")}
                self.config_changes.append(("update", update.take_lo, update.take_hi + 1, fields))
            if update.state == "taking" and update.fields["write"]:
                if update.write_lo is None and cycle >= update.take_lo \
                        and self.queue_possibly_empty(cycle):
                    update.write_lo = cycle
                if update.write_hi is None and cycle >= update.take_hi \
                        and self.queue_surely_empty(cycle - self.window_lag):
                    update.write_hi = cycle
                    update.done_hi = cycle + 1
            if update.state == "taking" and update.done_hi is not None and cycle > update.done_hi:
                update.state = "taken"
                if update.fields["write"]:
                    self.window[update.fields["address"]] = update.fields["data"]
                if self.trigger_ops or self.update_count > model.N + 1:
                    fields = update.fields
                    text = (f"ring update {update.number} taken by clock {update.take_hi - self.segment_start}:"
                            f" enable {fields['enable']} holdoff {fields['holdoff']} depth {fields['depth']}"
                            f" records {fields['records']}")
                    if fields["write"]:
                        text += (f", coefficient {fields['address']} = {fields['data']} written"
                                 f" by clock {update.write_hi - self.segment_start}")
                    self.note(text)
        self.active_updates = [u for u in self.active_updates if u.state in ("sent", "taking")]

    def waiting_write(self, update):
        """An earlier window write that a ring reset left waiting in the core, if any."""
        for earlier in self.active_updates:
            if earlier is update:
                return None
            if earlier.dropped and earlier.state == "taking":
                return earlier
        return None

    # ring

    def ring_busy_state(self, edge_ps):
        """Whether the ring side is busy at an update edge: True, False or None (open)."""
        for update in reversed(self.updates):
            if update.state in ("ignored", "lost"):
                continue
            if update.dropped:
                return False
            if update.state == "sent" or (update.state == "taking" and update.done_hi is None):
                return True
            done_ps = self.posedge_ps(update.done_hi)
            # acknowledge seen by the ring, request falls, acknowledge falls, seen again
            free_ps = done_ps + 6 * self.ring_ps + 4 * self.core_ps
            if edge_ps > free_ps:
                return False
            if edge_ps < update.edge_ps + 2 * self.ring_ps:
                return True
            return None
        return False

    def ring_go(self, entries):
        """Start the ring driver on a list of entries; returns when they end (core cycle)."""
        if not self.hold_last:
            raise CaseError(f"{self.name}: ring job between a release of the last bin and the next wait")
        go_ps = self.seg_ps(self.cycle)
        if go_ps < self.ring_free_ps:
            raise CaseError(f"{self.name}: ring driver still busy")
        first = len(self.ring_entries)
        self.ring_entries.extend(entries)
        self.emit(OP_RING_GO, first | (len(entries) << 16))

        negedge = (go_ps - self.ring_offset - self.ring_ps // 2) // self.ring_ps + 1
        reset_at = None
        release_at = None

        def action(shift, data, update):
            nonlocal negedge
            edge = negedge + 1
            edge_ps = self.ring_posedge(edge)
            low = reset_at is not None and reset_at <= edge_ps and \
                (release_at is None or release_at > edge_ps)
            if low:
                self.ring_live = 0
            else:
                self.ring_live = min(self.ring_live + 1, 3)
                if self.ring_live >= 3:
                    if update:
                        self.ring_events.append(("update", edge_ps, (self.ring_sr, current)))
                    if shift:
                        self.ring_sr = ((self.ring_sr << 1) | data) & FIELD_MASK
            negedge += 1
            return edge_ps

        for entry in entries:
            current = entry
            if entry.get("release"):
                release_at = self.ring_negedge(negedge)
                self.ring_events.append(("release", release_at, None))
                reset_at = None
                for _ in range(2):
                    action(entry.get("shift_in_reset", 0), 1, 0)
                self.quiet.append((release_at, self.ring_posedge(negedge) + RING_QUIET_EDGES * self.ring_ps))
            elif entry.get("window") is not None:
                coefficients = self.windows[entry["window"]]
                for address in range(model.N):
                    low = (1 << 25) | (address << 16) | int(coefficients[address])
                    if entry.get("full"):
                        bits, width = (entry["word"] >> 26 << 26) | low, RING_BITS
                    else:
                        bits, width = low, 26
                    for bit in range(width - 1, -1, -1):
                        action(1, (bits >> bit) & 1, 0)
                    action(0, 0, 1)
                    for _ in range(entry.get("coefficient_gap", 0)):
                        action(0, 0, 0)
            else:
                width = entry.get("bits", 0)
                word = entry.get("word", 0)
                last_ps = None
                for index, bit in enumerate(range(width - 1, -1, -1)):
                    last_ps = action(1, (word >> bit) & 1, index == 0 and entry.get("update_first", 0))
                if entry.get("update"):
                    last_ps = action(0, 0, 1)
                if entry.get("reset"):
                    if last_ps is None:
                        last_ps = action(0, 0, 0)
                    reset_at = last_ps + entry["reset_delay"]
                    release_at = None
                    self.ring_events.append(("reset", reset_at, None))
                    while reset_at > self.ring_negedge(negedge):
                        action(0, 0, 0)
                    self.ring_sr = 0
                    self.ring_live = 0
                    for _ in range(entry["hold"]):
                        action(entry.get("shift_in_reset", 0), 1, 0)
                    release_at = self.ring_negedge(negedge)
                    self.ring_events.append(("release", release_at, None))
                    for _ in range(2):
                        action(entry.get("shift_in_reset", 0), 1, 0)
                    self.quiet.append((release_at, self.ring_posedge(negedge) + RING_QUIET_EDGES * self.ring_ps))
            for _ in range(entry.get("gap", 0)):
                action(0, 0, 0)

        self.ring_free_ps = self.ring_negedge(negedge)
        self.schedule_ring_events()
        return self.first_posedge_after(self.ring_free_ps)

    def schedule_ring_events(self):
        events, self.ring_events = self.ring_events, []
        self.scheduled.extend(events)
        self.scheduled.sort(key=lambda event: event[1])
        self.scheduled.reverse()

    def process_ring_events(self):
        """Resolve ring events whose time has come, in order."""
        now_ps = self.seg_ps(self.cycle)
        while self.scheduled and self.scheduled[-1][1] <= now_ps:
            kind, ps, payload = self.scheduled.pop()
            if kind == "update":
                word, entry = payload
                if any(lo <= ps <= hi for lo, hi in self.quiet):
                    raise CaseError(f"{self.name}: ring update too soon after a ring reset")
                in_reset = self.core_in_reset(ps)
                if in_reset is None:
                    raise CaseError(f"{self.name}: ring update at {ps} ps too close to a rst_core_n edge")
                busy = False if in_reset else self.ring_busy_state(ps)
                if busy is None:
                    raise CaseError(f"{self.name}: ring update at {ps} ps while the handshake may be busy")
                update = Update(ps, word, self.first_posedge_after(ps))
                self.update_count += 1
                update.number = self.update_count
                if in_reset or busy:
                    update.state = "ignored"
                    update.status = 0
                    self.note(f"ring update {self.update_count} ignored"
                              f" ({'core in reset' if in_reset else 'busy'}), status 0")
                else:
                    self.active_updates.append(update)
                self.updates.append(update)
                self.record_status(entry, update.status)
            elif kind == "reset":
                for update in self.active_updates:
                    if update.state == "sent":
                        if ps < self.posedge_ps(update.request_cycle):
                            update.state = "lost"
                            self.note(f"ring update {update.number} lost to a ring reset")
                        else:
                            raise CaseError(f"{self.name}: ring reset meets an update being taken")
                    elif update.state == "taking" and ps < self.posedge_ps(update.take_hi):
                        raise CaseError(f"{self.name}: ring reset meets an update being taken")
                    elif update.state == "taking" and update.done_hi is None:
                        self.drop_waiting_write(update)

    def drop_waiting_write(self, update):
        """Keep a taken window write in the core when a ring reset clears its request.

        The core has not raised its acknowledge, so the ring side is free again,
        and the next update is copied only after this write is done."""
        if update.write_lo is not None or any(self.queue_possibly_empty(cycle)
                                              for cycle in range(self.cycle, self.cycle + 4)):
            raise CaseError(f"{self.name}: ring reset meets a window write that may be done")
        update.dropped = True
        self.note(f"ring update {update.number}: request cleared by a ring reset,"
                  " its window write still waits in the core")

    def core_in_reset(self, ps):
        """Whether the ring side sees the core in reset at a ring edge: True, False or None (open).

        The ring side takes rst_core_n through a two-flop synchronizer on clk_ring,
        so an update at the edge at ps is decided by rst_core_n as it was two ring
        edges earlier, also under scan_mode."""
        level = self.core_reset_port(ps - 2 * self.ring_ps)
        return None if level is None else not level

    def core_reset_port(self, ps):
        """rst_core_n at segment time ps: 1, 0 or None within the margin of an edge."""
        margin = CORE_RESET_MARGIN_PS
        for fall, rise in self.core_resets:
            if fall is not None and abs(ps - fall) <= margin:
                return None
            if rise is not None and abs(ps - rise) <= margin:
                return None
            if (fall is None or fall < ps) and (rise is None or ps < rise):
                return 0
        return 1

    def ring_edges_after(self, ps, edge_ps):
        """Rising ring edges after time ps, up to and including the edge at edge_ps."""
        return (edge_ps - self.ring_offset) // self.ring_ps - (ps - self.ring_offset) // self.ring_ps

    def next_update_ps(self):
        """Time of the earliest ring update that the driver has yet to issue."""
        return min(ps for kind, ps, _ in self.scheduled if kind == "update")

    def record_status(self, entry, status):
        """Keep the status bit that the ring driver entry must read back."""
        if entry.get("status", status) != status:
            raise CaseError(f"{self.name}: updates of one ring entry differ in status")
        entry["status"] = status
        if entry.get("window") is None and "pad" not in entry and not entry.get("update_first"):
            # Shift the opposite of the status first, so that an update that left bit 85 alone shows
            entry["pad"] = 1 - status

    # builder calls

    def idle(self, cycles):
        for _ in range(cycles):
            self.process_ring_events()
            self.step()

    def set_samples(self, mode):
        self.emit(OP_SAMPLES, mode)
        self.sample_mode = mode

    def set_ready(self, mode):
        self.emit(OP_READY, mode)
        self.ready_mode = mode

    def trigger(self, count=None, frac=0, offset=None, lateness=None):
        """Drive a trigger at the next edge.

        Give the timestamp directly, or as `offset` from the sample count K at this
        edge, or as the ring offset r = K - S (`lateness`) with the depth that applies."""
        assert self.trigger_now is None
        samples_taken = self.taken + (1 if self.sample_will_be_taken() else 0)
        if count is None and offset is not None:
            count = samples_taken + offset
        elif count is None:
            depth = self.acquisition.depth if self.acquisition else self.current_config()["depth"]
            count = samples_taken - lateness + depth
        count &= model.COUNT_MASK
        op = self.emit(OP_TRIGGER, count | (frac << 48))
        op["reasons"] = None
        self.trigger_ops.append(op)
        self.trigger_now = {"count": count, "frac": frac, "op": op, "cycle": self.cycle}
        return op

    def next_core_live(self):
        """Edges since the core's reset port rose, counted up to 3 (out of reset)."""
        if self.core_reset:
            return 0
        if self.scan_mode:
            return 3
        return min(self.core_live + 1, 3)

    def sample_will_be_taken(self):
        live = self.next_core_live()
        if live < 3:
            return False
        if self.sample_mode == SAMPLES_FULL:
            return not self.last_valid
        if self.sample_mode == SAMPLES_GAPS:
            return (not self.last_valid) and (xorshift16(self.sample_lfsr) & 3) != 0
        return False

    def current_config(self):
        config, maybe = self.config_candidates(self.cycle)
        if maybe is not None:
            raise CaseError(f"{self.name}: configuration open at cycle {self.cycle}")
        return config

    def check_armed(self):
        config = self.current_config()
        armed = int(bool(config["enable"]) and not self.readout_open())
        self.emit(OP_CHECK_ARMED, armed)

    def readout_open(self):
        """Whether rule 1 sees a readout pending for a decision or trig_armed in this cycle.

        With bin 255 transferred at edge x, trig_armed is high after edge x + 1, so a
        trigger taken at edge x + 1 (decided in cycle x + 2) is the first to pass."""
        if not self.readout_pending:
            return False
        if self.readout_end is not None:
            return self.cycle < self.readout_end + 2
        if self.hold_last:
            return True

        # Take a readout as pending until its N transfers could have followed the last record
        last = self.expected_spectra[-1].records[-1]
        if last.end_lo is None or self.cycle <= last.end_lo + model.N:
            return True
        raise CaseError(f"{self.name}: decision or trig_armed at cycle {self.cycle} meets a"
                        " readout whose last transfer is not known")

    def core_reset_on(self):
        if self.active_updates:
            raise CaseError(f"{self.name}: core reset meets a ring update in flight")
        drop = 1 if self.readout_pending else 0
        self.emit(OP_CORE_RESET_ON, drop)
        self.core_reset = True
        self.pending_trigger = None
        self.records = []
        self.acquisition = None
        self.readout_pending = False
        self.readout_end = None
        self.last_bin_held = False
        self.stall_positions = range(0)
        self.aligner = model.Aligner()
        self.config_changes.append(("reset", self.cycle, self.cycle, {}))
        self.core_resets.append([self.seg_ps(self.cycle), None])
        self.note("core reset asserted")

    def core_reset_off(self):
        self.emit(OP_CORE_RESET_OFF)
        self.core_reset = False
        self.core_resets[-1][1] = self.seg_ps(self.cycle)
        self.taken = 0
        self.take_cycle = {}
        self.note("core reset released" + (" under scan_mode" if self.scan_mode else ""))

    def set_scan_mode(self, value):
        if self.core_reset or self.core_live < 3:
            raise CaseError(f"{self.name}: scan_mode changed while the core is in reset")
        self.emit(OP_SCAN_MODE, value & 1)
        self.scan_mode = value & 1
        self.note(f"scan_mode {self.scan_mode}")

    def wait_readout(self, timeout=8000):
        """Let the readout finish and wait for it, with samples and triggers paused."""
        for record in self.records:
            if record.arrive is None:
                raise CaseError(f"{self.name}: wait with a record short of samples")
        if self.acquisition is not None and self.acquisition.records:
            raise CaseError(f"{self.name}: wait with an open acquisition in flight")
        if self.scheduled or self.seg_ps(self.cycle) < self.ring_free_ps:
            raise CaseError(f"{self.name}: wait with the ring driver busy")
        if self.active_updates:
            raise CaseError(f"{self.name}: wait with a ring update in flight")
        config = self.current_config()
        armed = 1 if config["enable"] else 0
        self.emit(OP_WAIT_READOUT, armed | (timeout << 8))
        self.pending_trigger = None
        self.step_wait()

    def step_wait(self):
        """Start a new segment after a wait of unknown length."""
        self.sample_mode = SAMPLES_OFF
        self.last_valid = False
        self.readout_pending = False
        self.readout_end = None
        self.hold_last = True
        self.last_bin_held = False
        self.stall_positions = range(0)
        self.records = []
        self.cycle += WAIT_GAP
        self.segment_start = self.cycle
        self.segment_index += 1
        self.last_op_cycle = self.cycle
        self.ring_free_ps = 0
        self.quiet = []
        self.core_resets = []
        self.config_changes = [("update", 0, 0, self.current_config_at_wait())]
        self.note("wait for the readout; new segment")

    def current_config_at_wait(self):
        config, maybe = self.config_candidates(self.cycle - WAIT_GAP)
        assert maybe is None
        return config

    def stall(self, first, count=1, cycles=0):
        """Hold spec_ready low on readout positions first to first + count - 1.

        Each position is stalled for `cycles` clocks, or until the next stall, wait or
        core reset with 0. A count of 0 ends the stall."""
        assert 0 <= first < model.N and 0 <= count <= model.N and 0 <= cycles < (1 << 24)
        self.emit(OP_STALL, first | (count << 10) | (cycles << 20))
        self.stall_positions = range(first, first + count)

    def release_last(self):
        """Let the readout's last bin go before the next wait.

        A last bin checked on offer goes at the next edge under spec_ready high. The
        bench expects trig_armed after the release's readouts from enable as it is
        now, so no ring update may follow before the next wait."""
        if self.last_bin_held and self.ready_mode == READY_HIGH and model.N - 1 not in self.stall_positions:
            self.readout_end = self.cycle + 1
            self.note(f"readout's last bin transferred at clock {self.readout_end - self.segment_start}")
        self.hold_last = False
        self.last_bin_held = False
        self.emit(OP_RELEASE_LAST, self.current_config()["enable"])

    def check_offer(self, position):
        """Require that the bin at this readout position is on offer and stalled."""
        if not self.readout_pending:
            raise CaseError(f"{self.name}: no readout to check at cycle {self.cycle}")
        self.emit(OP_CHECK_OFFER, position)
        if position == model.N - 1 and self.hold_last:
            self.last_bin_held = True

    def figure(self, first, second, records):
        self.emit(OP_FIGURE, first | (second << 16) | (records << 32))

    def end(self, timeout=8000):
        self.wait_readout(timeout)
        self.ops[-1]["opcode"] = OP_END

    # expected results

    def spectra(self):
        result = []
        for acquisition in self.expected_spectra:
            parts = []
            for record in acquisition.records:
                indices = np.arange(record.start - 1, record.start + model.N + 2)
                table = self.samples[indices % len(self.samples)]
                parts.append(model.record_spectrum(table[:, 0], table[:, 1], 1, record.frac,
                                                   record.window))
            result.append(model.average(parts))
        return result


def _copy_aligner(aligner):
    copy = model.Aligner()
    copy.earliest = aligner.earliest
    copy.active = aligner.active
    return copy
