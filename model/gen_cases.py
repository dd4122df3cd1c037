#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from slsc_model import CHANNELS, Engine, align, pixel_of, rsqrt  # noqa: E402

OUTPUT = os.path.join(HERE, "..", "tests", "cases")

CTRL, LINES, STATUS = 0x00, 0x04, 0x08
OKAY, SLVERR = 0, 2
CTRL_RESET, LINES_RESET = 0x106, 0xFF
# CTRL fields: max_lag and window_16, truncate (bit 4) in the ECO C revision
# and clamp (bit 5) in the ECO D revision
CTRL_FIELDS, CTRL_FIELDS_ECO_C, CTRL_FIELDS_ECO_D = 0x107, 0x117, 0x137
# fields that a row takes at its start
ROW_FIELDS = 0x37
CLAMP = 0x20
# core edges from a core reset's assertion to its effect in the cases
# written for it; the locked cases keep 0
RESET_EDGES = 0
# channel frequencies (radians a channel) of rows whose pixel is negative at
# every max_lag, and of rows positive at max_lag 2 and negative at 6
NEGATIVE, TURNING = (2.4, 2.7), (0.6, 0.8)


def pack(samples, beat):
    return sum((samples[8 * beat + k] & 0xFF) << (8 * k) for k in range(8))


def clip8(value):
    return max(-128, min(127, int(round(value))))


def line_state(engine):
    state = []
    for line in engine.lines:
        if line.restart:
            state.append(None)
        else:
            state.append((line.active, line.window, line.rows))
    return state


def register_write(ctrl, lines, addr, data, strb, fields=CTRL_FIELDS):
    """New CTRL and LINES, whether frame_error is cleared, and the response."""
    word = (addr >> 2) & 0x3F
    clear = False
    if word == 0:
        for lane in range(4):
            if strb >> lane & 1:
                mask = fields & (0xFF << 8 * lane)
                ctrl = (ctrl & ~mask) | (data & mask)
    elif word == 1:
        if strb & 1:
            lines = data & 0xFF
    elif word == 2:
        clear = bool(strb & 1) and bool(data & 1)
    else:
        return ctrl, lines, False, SLVERR
    return ctrl, lines, clear, OKAY


# A case is a text file of records, one a line, that tb/slsc_tb.sv replays:
#   E line value0 value1 group mask     expected pixel, in order
#   B gap tuser tlast data pixel group margin hold
#                                       beat after gap idle cycles; pixel names the
#                                       E record that the row's last beat completes
#   W addr data strb resp bready_delay aw_delay w_delay
#   A addr data strb resp delay         write that overlaps the stream; J waits for it
#   R addr data mask resp rready_delay
#   Y waddr wdata wstrb raddr old new   write and read offered together
#   H kind addr data addr data          request offered while a response waits
#   C delay hold, G delay hold          core or register reset; K waits for it
#   F kind offset phase length line     frame_error trial
#   S delay phase, T step               saturated trial: a clear of the flag offered
#                                       against the next row, whose last clip is at step
#   I cycles, D (drain), X (end)
# Where timing decides between two outcomes, a group of E records carries both
# values. The bench settles the group from the edges of a racing write (group on
# a beat) or from the first pixel that tells the two apart. Mask bit w says that
# the pixel exists when the group settles to w.


class RowTiming:
    """Row starts and write-back waits of the single-port lanes, followed from
    the records as tb/slsc_tb.sv replays them. A beat offered after gap idle
    cycles is taken at the first edge at which s_chan_tready is 1, and the
    bench holds the RTL's ready to its own rule: no beat while a whole row
    waits for its start, and the fourth beat of an active line's run only from
    14 cycles after the running row's start (46 - 32). Times count core
    cycles from the first beat of a stretch, which starts at a drain or at the
    end of a core reset. Records whose timing the bench does not fix, such as
    a blocking register access, end the stretch."""

    HOLD = 14
    GAPS = 8
    # a write offered with A is done by the time J is reached this much later
    ASYNC_DONE = 24

    def __init__(self):
        self.gaps = [0] * (self.GAPS + 1)
        self.waits = [0, 0]
        self.dropped = [0, 0]
        self.untimed = 0
        self.row_reads = None
        self.rows = []
        self.after_reset = False
        # a case starts on an idle engine just out of reset
        self.stretch(True)

    def stretch(self, timed):
        self.finish()
        self.timed = timed
        self.now = 0
        self.start = None
        self.written = None

    def record(self, text):
        fields = text.split()
        kind = fields[0]
        after_reset, self.after_reset = self.after_reset, kind == "C"
        if kind == "B":
            self.beat(int(fields[1]), int(fields[5]), int(fields[8]))
        elif kind == "I" and self.timed:
            self.now += int(fields[1])
        elif kind == "A" and self.timed:
            self.written = self.now
        elif kind == "J" and self.timed and self.written is not None:
            if self.now - self.written < self.ASYNC_DONE:
                self.stretch(False)
            self.written = None
        elif kind == "C" and self.timed:
            self.reset(self.now + int(fields[1]) + RESET_EDGES)
        elif kind == "D" or kind == "K":
            self.stretch(kind == "D" or after_reset)
            # after a drain the last row started long ago, as the bench's
            # latest_start says; after a core reset there is none
            if kind == "D":
                self.start = -1000
        elif kind != "J":
            self.stretch(False)

    def beat(self, gap, entry, hold):
        reads = self.row_reads
        if entry:
            self.row_reads = None
        if not self.timed or hold > 1 or (entry and reads is None):
            self.untimed += bool(entry)
            self.stretch(False)
            return
        taken = self.now + gap + 1
        if self.start is not None:
            taken = max(taken, self.start + 1, (self.start + self.HOLD) if hold else 0)
        self.now = taken
        if not entry:
            return
        start = taken + 1 if self.start is None else max(taken + 1, self.start + 32)
        if self.start is not None:
            # lane 1 meets a read at gap 0 and lane 0 at gap 1, two cycles
            # after the running row's last step
            self.rows.append((start, start - self.start - 32, reads, self.start + 33))
        self.start = start

    def reset(self, cycle):
        """Rows that started before the reset was asserted, and write-backs
        that waited before it; one that waits in the cycle of the reset is
        dropped."""
        rows, self.rows = self.rows, []
        for start, gap, reads, due in rows:
            if start <= cycle:
                self.count(gap, reads, due, cycle)
        self.stretch(False)

    def count(self, gap, reads, due, cycle=None):
        self.gaps[min(gap, self.GAPS)] += 1
        if reads and gap < 2 and (cycle is None or due < cycle):
            lane = 1 - gap
            self.waits[lane] += 1
            self.dropped[lane] += cycle == due + 1

    def finish(self):
        rows, self.rows = self.rows, []
        for start, gap, reads, due in rows:
            self.count(gap, reads, due)

    def fourth_gap(self, gap, late):
        """Idle cycles before the fourth beat of a row whose first three beats
        follow at once, so that it starts gap cycles after the last row's step
        31. A row at gap 0 is either held or taken in the last cycle that
        still starts it at once."""
        third = max(self.now + 1, self.start + 1) + 2
        if gap == 0 and not late:
            return 0
        idle = self.start + 31 + gap - (third + 1)
        assert idle >= 0, (self.now, self.start, gap)
        return idle


class Case:
    # the ECO revision: rounding in the align stage and the saturated flag
    eco = False
    # ECO C: the ECO revision with CTRL bit 4, truncate
    eco_c = False
    # ECO D: ECO C with CTRL bit 5, clamp
    eco_d = False
    # the low-power derivative: ECO D with single-port pair-sum banks
    sp = False

    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.worlds = [Engine(rounding=self.eco)]
        self.group = 0
        self.groups = 0
        self.entries = []
        self.records = []
        self.ctrl = CTRL_RESET
        self.lines = LINES_RESET
        self.frame_error = 0
        self.first_run = True
        self.idle = True
        # saturated is None while timing decides it; clipping says whether rows
        # in flight clip for sure or only in some world
        self.saturated = 0
        self.clipping = None
        self.resetting = False
        self.ties = [0, 0]
        self.largest = 0
        self.rounded = 0
        # rows whose pixel tells truncate apart, and loud rows that could not
        self.truncated = 0
        self.untold = 0
        # per row, how far its pixel tells clamp apart (None where a core reset
        # may have lost it), and the row count at each write and register reset
        # that switches clamp
        self.clamp_rows = []
        self.clamp_switches = {"write": [], "reset": []}
        # rows with negative pixels placed around synchronous writes of clamp
        self.clamp_guard = False
        self.timing = RowTiming()

    # records
    def emit(self, text):
        self.records.append(text)
        self.timing.record(text)
        if text == "K":
            self.resetting = False

    def new_group(self):
        self.groups += 1
        return self.groups

    def sync_registers(self, engine):
        engine.max_lag = self.ctrl & 7
        engine.truncate = (self.ctrl >> 4) & 1
        engine.clamp = (self.ctrl >> 5) & 1
        engine.window_16 = (self.ctrl >> 8) & 1
        engine.lines_active = self.lines

    def sync_all(self):
        for engine in self.worlds:
            self.sync_registers(engine)

    def collapse(self):
        if len(self.worlds) == 2 and line_state(self.worlds[0]) == line_state(self.worlds[1]):
            self.worlds = [self.worlds[0]]
            self.group = 0

    def add_entry(self, line, value0, value1, group, mask):
        self.entries.append((line, value0 & 0xFFFF, value1 & 0xFFFF, group, mask))
        return len(self.entries)

    # channel stream
    def beats(self, line, first, samples, gaps, entry, race, length=4, last_at=3, start_race=0,
              fourth=0, race_margin=0):
        """Beats of one run; a race group on the first beat compares the write with
        that beat's edge plus race_margin, one on the last beat with the row start
        an edge later. The fourth beat's hold class is 1 on an active line, 0 on an
        inactive one and 2 where a race decides."""
        for beat in range(length):
            user = line | (8 if first else 0) if beat == 0 else self.rng.randrange(16)
            group, margin = 0, 0
            if beat == 0 and race:
                group, margin = race, race_margin
            if beat == length - 1 and start_race:
                group, margin = start_race, 1
            last = int(beat == last_at)
            data = pack(samples, beat % 4)
            gap = gaps[beat] if beat < len(gaps) else 0
            tag = entry if beat == length - 1 else 0
            hold = fourth if beat == 3 else 0
            self.emit(f"B {gap} {user:x} {last} {data:016x} {tag} {group} {margin} {hold}")

    def row(self, line, samples, first=False, gaps=(0, 0, 0, 0), lag_alt=None, race=0,
            truncate_alt=None, group=0, race_margin=0, clamp_alt=None):
        """One complete row; returns its entry number or 0. A row with lag_alt,
        truncate_alt or clamp_alt may take those settings instead, in its own
        group or the one given."""
        self.idle = False
        self.first_run = False
        alternative = lag_alt is not None or truncate_alt is not None or clamp_alt is not None
        if alternative:
            assert len(self.worlds) == 1
            probe = copy.deepcopy(self.worlds[0])
            value1 = probe.row(line, first, samples, max_lag=lag_alt, truncate=truncate_alt,
                               clamp=clamp_alt)
        if self.eco_c:
            self.note_truncation(self.worlds[0], line, first, samples)
        if self.eco_d:
            self.note_clamp(self.worlds[0], line, first, samples, lag_alt)
        # whether the row reads its old sums, known in one world only
        reads = None
        if len(self.worlds) == 1 and not alternative:
            reads = not (first or self.worlds[0].lines[line].restart)
        values = [engine.row(line, first, samples) for engine in self.worlds]
        self.note_clips([engine.clips for engine in self.worlds])
        if self.eco and values[0] is not None:
            self.note_rounding(self.worlds[0], line)
        entry = 0
        if alternative:
            if values[0] is not None:
                entry = self.add_entry(line, values[0], value1, group or self.new_group(), 3)
        elif len(values) == 1 or values[0] == values[1]:
            if values[0] is not None:
                entry = self.add_entry(line, values[0], values[0], 0, 3)
        else:
            mask = int(values[0] is not None) | (int(values[1] is not None) << 1)
            entry = self.add_entry(line, values[0] or 0, values[1] or 0, self.group, mask)
        active = {value is not None for value in values}
        fourth = 2 if len(active) > 1 else int(active.pop())
        self.timing.row_reads = reads
        self.beats(line, first, samples, gaps, entry, race, fourth=fourth, race_margin=race_margin)
        self.collapse()
        return entry

    def timed_row(self, line, samples, gap, first=False, late=False):
        """A row that starts gap cycles after the last row's step 31."""
        assert self.timing.timed and self.timing.start is not None
        last = self.timing.start
        entry = self.row(line, samples, first=first, gaps=(0, 0, 0, self.timing.fourth_gap(gap, late)))
        assert self.timing.start - last - 32 == gap, (gap, self.timing.start - last)
        return entry

    def bad_run(self, line, length, gaps=None, samples=None):
        """A run dropped by the framing: short (1 to 3 beats) or long (5 or more)."""
        samples = samples or self.noise(100)
        gaps = gaps or [0] * length
        last_at = length - 1
        first = self.rng.randrange(2)
        active = set()
        for engine in self.worlds:
            state = engine.lines[line]
            if first or state.restart:
                active.add(bool((engine.lines_active >> line) & 1))
            else:
                active.add(state.active)
        fourth = 2 if len(active) > 1 else int(active.pop())
        self.beats(line, first, samples, gaps, 0, 0, length, last_at, fourth=fourth)
        for engine in self.worlds:
            engine.restart_line(line)
        if not (self.first_run and length < 4):
            self.frame_error = 1
        self.first_run = False
        self.collapse()

    def race_first_row(self, line, samples, addr, data, delay, gap=0):
        """A register write offered against a line's first row; the bench picks the world."""
        assert len(self.worlds) == 1
        group = self.new_group()
        old = self.worlds[0]
        ctrl, lines, _, _ = self.register_write(addr, data, 0xF)
        assert (ctrl & ROW_FIELDS) == (self.ctrl & ROW_FIELDS)
        new = copy.deepcopy(old)
        new.window_16 = (ctrl >> 8) & 1
        new.lines_active = lines
        self.worlds = [old, new]
        self.group = group
        self.emit(f"A {addr:x} {data:x} f {OKAY} {delay}")
        self.row(line, samples, first=True, gaps=(gap, 0, 0, 0), race=group)
        self.emit("J")
        self.ctrl, self.lines = ctrl, lines
        self.sync_all()
        self.collapse()

    def race_row_start(self, line, samples, ctrl, delay, gap=0):
        """A CTRL write offered against the start of a row on an idle engine."""
        assert len(self.worlds) == 1 and (ctrl & 0x100) == (self.ctrl & 0x100)
        self.drain()
        group = self.new_group()
        engine = self.worlds[0]
        probe = copy.deepcopy(engine)
        value1 = probe.row(line, False, samples, max_lag=ctrl & 7, truncate=(ctrl >> 4) & 1,
                           clamp=(ctrl >> 5) & 1)
        value0 = engine.row(line, False, samples)
        self.note_clips([engine.clips])
        entry = self.add_entry(line, value0, value1, group, 3) if value0 is not None else 0
        self.emit(f"A 0 {ctrl:x} f {OKAY} {delay}")
        self.beats(line, False, samples, (gap, 0, 0, 0), entry, 0, start_race=group,
                   fourth=int(value0 is not None))
        self.emit("J")
        self.ctrl = ctrl
        self.sync_all()
        self.idle = False
        self.first_run = False

    # saturated flag
    def note_clips(self, clips):
        if not self.eco or not any(clips):
            return
        if all(clips) and not self.resetting:
            self.clipping = "sure"
        elif self.clipping is None:
            self.clipping = "maybe"

    def saturated_known(self):
        return self.saturated is not None and self.clipping is None

    def clear_saturated(self, addr, data, strb):
        if not self.eco or (addr >> 2) & 0x3F != 2 or not (strb & 1 and data & 2):
            return
        if self.clipping is None:
            self.saturated = 0
        else:
            self.saturated, self.clipping = None, "maybe"

    def note_rounding(self, engine, line):
        rows = engine.lines[line].rows
        energies, pairs = window_sums(rows)
        recips = [rsqrt(e) for e in energies]
        for (i, j), pair in pairs.items():
            shift = recips[i][1] + recips[j][1] - 4
            if shift < 0 and pair % (1 << -shift) == 1 << (-shift - 1):
                self.ties[pair < 0] += 1
            self.largest = max(self.largest, align(pair, shift, True))
        truncated, _ = pixel_of(energies, pairs, engine.max_lag)
        rounded, _ = pixel_of(energies, pairs, engine.max_lag, True)
        self.rounded += truncated != rounded

    def note_truncation(self, engine, line, first, samples):
        probes = [copy.deepcopy(engine) for _ in range(2)]
        values = [probe.row(line, first, samples, truncate=setting)
                  for setting, probe in enumerate(probes)]
        self.truncated += values[0] != values[1]

    def note_clamp(self, engine, line, first, samples, lag_alt):
        """Whether the row's pixel differs with clamp at 0 and at 1: 2 under each
        max_lag that the row may take, 1 under one of two, else 0."""
        telling = []
        for lag in {engine.max_lag, engine.max_lag if lag_alt is None else lag_alt}:
            values = [copy.deepcopy(engine).row(line, first, samples, lag, clamp=setting)
                      for setting in (0, 1)]
            telling.append(values[0] is not None and values[0] != values[1])
        self.clamp_rows.append(2 if all(telling) else int(any(telling)))

    def clamp_written(self, ctrl, kind="write"):
        if self.eco_d and (ctrl ^ self.ctrl) & CLAMP:
            self.clamp_switches[kind].append(len(self.clamp_rows))
            return True
        return False

    def telling(self, line, settings, first=False, tries=40, pattern=None, clipless=False):
        """Loud samples whose pixel differs under each (max_lag, truncate) or
        (max_lag, truncate, clamp) setting, so that a pixel shows which of them
        its row took."""
        for _ in range(tries):
            samples = pattern() if pattern else self.speckle(amplitude=127)
            values = set()
            clipped = False
            for setting in settings:
                probe = copy.deepcopy(self.worlds[0])
                values.add(probe.row(line, first, samples, *setting))
                clipped = clipped or bool(probe.clips)
            if len(values) == len(settings) and not (clipless and clipped):
                return samples
        self.untold += 1
        return samples

    def negative(self, line, first=False, frequency=NEGATIVE, settings=None):
        """Samples whose pixel is negative under the registers as they stand,
        or differs under each of the settings given."""
        engine = self.worlds[0]
        if settings is None:
            settings = [(engine.max_lag, engine.truncate, clamp) for clamp in (0, 1)]
        return self.telling(line, settings, first, pattern=lambda: self.ripple(frequency),
                            clipless=True)

    def bright(self, line, tries=40):
        """Samples whose first row gives a pixel of 0x4000 or more without a clip."""
        for _ in range(tries):
            samples = self.speckle(amplitude=127, coherence=1.0)
            probe = copy.deepcopy(self.worlds[0])
            if probe.row(line, True, samples) >= 0x4000 and not probe.clips:
                return samples
        raise RuntimeError(f"no bright row on line {line}")

    def clamp_row(self):
        """A first row with a negative pixel on an active line, beside a write
        of clamp, kept apart from the lines that the case itself uses."""
        assert len(self.worlds) == 1
        line = next(line for line in (7, 6, 4, 3, 2, 0) if self.lines >> line & 1)
        self.row(line, self.negative(line, first=True), first=True)

    def clamp_report(self, kind):
        """Switches of clamp of one kind, the rows within two of each, those of
        them that tell clamp apart, and switches without such a row next to
        them, of which some have one that tells it under one max_lag only."""
        rows = self.clamp_rows
        near = set()
        bare = partial = 0
        for switch in self.clamp_switches[kind]:
            near.update(range(max(switch - 2, 0), min(switch + 2, len(rows))))
            sides = rows[switch - 1:switch + 1] if 0 < switch < len(rows) else [0]
            if min(side or 0 for side in sides) < 2:
                bare += 1
                partial += min(side or 0 for side in sides) == 1
        telling = sum(rows[index] == 2 for index in near)
        return len(self.clamp_switches[kind]), len(near), telling, bare, partial

    def clip_trial(self, line, samples, offset, phase):
        """A clear of saturated offered against the last clip of one row."""
        self.drain()
        self.write(STATUS, 2)
        engine = copy.deepcopy(self.worlds[0])
        engine.row(line, True, samples)
        step = max(engine.clips)
        # The row's last clip comes 18 + step edges after its first beat is
        # offered, and the write takes about three edges to be accepted.
        self.emit(f"S {15 + step + offset} {phase}")
        self.row(line, samples, first=True)
        self.emit(f"T {step}")
        self.idle = True
        self.saturated, self.clipping = None, None
        self.write(STATUS, 2)

    # register interface
    def fields(self):
        if self.eco_d:
            return CTRL_FIELDS_ECO_D
        return CTRL_FIELDS_ECO_C if self.eco_c else CTRL_FIELDS

    def register_write(self, addr, data, strb):
        return register_write(self.ctrl, self.lines, addr, data, strb, self.fields())

    def guard_before(self, ctrl):
        """With the guard on, a row with a negative pixel ahead of a write that
        switches clamp, unless the last row has one; True if clamp switches."""
        switching = self.eco_d and self.clamp_guard and bool((ctrl ^ self.ctrl) & CLAMP)
        if switching and not (self.clamp_rows and self.clamp_rows[-1] == 2):
            self.clamp_row()
        return switching

    def guard_after(self, switching):
        if switching:
            self.clamp_row()
            self.drain()

    def write(self, addr, data, strb=0xF, bready_delay=0, aw_delay=0, w_delay=0):
        ctrl, lines, clear, resp = self.register_write(addr, data, strb)
        guarded = self.guard_before(ctrl)
        if (ctrl & ROW_FIELDS) != (self.ctrl & ROW_FIELDS) and not self.idle:
            self.drain()
        self.emit(f"W {addr:x} {data:x} {strb:x} {resp} {bready_delay} {aw_delay} {w_delay}")
        self.clamp_written(ctrl)
        self.ctrl, self.lines = ctrl, lines
        if clear:
            self.frame_error = 0
        self.clear_saturated(addr, data, strb)
        self.sync_all()
        self.guard_after(guarded)

    def async_write(self, addr, data, delay, sync=True):
        """A write that overlaps the stream; the caller marks the rows it may reach."""
        ctrl, lines, clear, resp = self.register_write(addr, data, 0xF)
        self.emit(f"A {addr:x} {data:x} f {resp} {delay}")
        self.clamp_written(ctrl)
        self.ctrl, self.lines = ctrl, lines
        if clear:
            self.frame_error = 0
        self.clear_saturated(addr, data, 0xF)
        if sync:
            self.sync_all()

    def join(self):
        self.emit("J")

    def expected_read(self, addr):
        word = (addr >> 2) & 0x3F
        if word == 0:
            return self.ctrl & self.fields(), OKAY
        if word == 1:
            return self.lines, OKAY
        if word == 2:
            return self.frame_error | (self.saturated or 0) << 1, OKAY
        return 0, SLVERR

    def read(self, addr, rready_delay=0):
        value, resp = self.expected_read(addr)
        mask = 0xFFFFFFFF
        if (addr >> 2) & 0x3F == 2 and not self.saturated_known():
            value, mask = value & ~2, 0xFFFFFFFD
        self.emit(f"R {addr:x} {value:x} {mask:x} {resp} {rready_delay}")

    def request_behind(self, kind, first_addr, first_data, second_addr, second_data):
        """A second read or write offered while the first one's response waits."""
        if kind == 0:
            assert self.saturated_known()
            first_data, _ = self.expected_read(first_addr)
            second_data, _ = self.expected_read(second_addr)
        else:
            ctrl = self.register_write(first_addr, first_data, 0xF)[0]
            ctrl = register_write(ctrl, self.lines, second_addr, second_data, 0xF, self.fields())[0]
            guarded = self.guard_before(ctrl)
            if guarded:
                self.drain()
            switches = 0
            for addr, data in ((first_addr, first_data), (second_addr, second_data)):
                ctrl, lines, clear, _ = self.register_write(addr, data, 0xF)
                assert (ctrl & ROW_FIELDS) == (self.ctrl & ROW_FIELDS) or self.idle
                switches += self.clamp_written(ctrl)
                self.ctrl, self.lines = ctrl, lines
                if clear:
                    self.frame_error = 0
                self.clear_saturated(addr, data, 0xF)
            # a second switch of clamp would have no row between the two writes
            assert switches <= 1
            self.sync_all()
        self.emit(f"H {kind} {first_addr:x} {first_data:x} {second_addr:x} {second_data:x}")
        if kind != 0:
            self.guard_after(guarded)

    def read_all(self):
        for addr in (CTRL, LINES, STATUS):
            self.read(addr)

    def write_read(self, waddr, wdata, wstrb, raddr):
        assert self.saturated_known()
        old, _ = self.expected_read(raddr)
        ctrl, lines, clear, _ = self.register_write(waddr, wdata, wstrb)
        guarded = self.guard_before(ctrl)
        if (ctrl & ROW_FIELDS) != (self.ctrl & ROW_FIELDS) and not self.idle:
            self.drain()
        self.clamp_written(ctrl)
        self.ctrl, self.lines = ctrl, lines
        if clear:
            self.frame_error = 0
        self.clear_saturated(waddr, wdata, wstrb)
        self.sync_all()
        new, _ = self.expected_read(raddr)
        self.emit(f"Y {waddr:x} {wdata:x} {wstrb:x} {raddr:x} {old:x} {new:x}")
        self.guard_after(guarded)

    # timing and resets
    def wait(self, cycles):
        self.emit(f"I {cycles}")

    def drain(self):
        self.emit("D")
        self.idle = True
        if self.clipping == "sure":
            self.saturated = 1
        elif self.clipping == "maybe" and self.saturated != 1:
            self.saturated = None
        self.clipping = None

    def core_reset(self, delay, hold, join=True):
        if not self.idle:
            self.clamp_rows.append(None)
        self.emit(f"C {delay} {hold}")
        for engine in self.worlds:
            engine.core_reset()
        self.collapse()
        self.frame_error = 0
        self.saturated, self.clipping = 0, None
        self.first_run = True
        if join:
            self.emit("K")

    def reg_reset(self, delay, hold, join=True):
        self.emit(f"G {delay} {hold}")
        self.clamp_written(CTRL_RESET, "reset")
        self.ctrl, self.lines, self.frame_error = CTRL_RESET, LINES_RESET, 0
        if self.clipping is None:
            self.saturated = 0
        else:
            self.saturated, self.clipping = None, "maybe"
        self.resetting = not join
        self.sync_all()
        if join:
            self.emit("K")

    # sample patterns
    def noise(self, amplitude):
        return [self.rng.randint(-amplitude, amplitude) for _ in range(CHANNELS)]

    def speckle(self, amplitude=None, coherence=None):
        rng = self.rng
        amplitude = amplitude if amplitude is not None else rng.choice([8, 30, 60, 100, 127])
        coherence = coherence if coherence is not None else rng.random()
        phase = rng.uniform(0, 2 * math.pi)
        step = rng.uniform(-0.4, 0.4)
        return [clip8(coherence * amplitude * math.cos(phase + step * i)
                      + (1 - coherence) * amplitude * rng.uniform(-1, 1))
                for i in range(CHANNELS)]

    def full_scale(self):
        return [self.rng.choice((-128, 127)) for _ in range(CHANNELS)]

    def ripple(self, frequency, amplitude=127, coherence=0.9):
        """A cosine across the channels at a frequency drawn from the range given,
        with some noise."""
        rng = self.rng
        step = rng.uniform(*frequency)
        phase = rng.uniform(0, 2 * math.pi)
        return [clip8(coherence * amplitude * math.cos(phase + step * i)
                      + (1 - coherence) * amplitude * rng.uniform(-1, 1))
                for i in range(CHANNELS)]

    def save(self, folder):
        path = os.path.join(folder, self.name + ".txt")
        revision = next((f" --revision {name}" for name, on in
                         (("sp_f", self.sp and RESET_EDGES), ("sp", self.sp), ("eco_d", self.eco_d),
                          ("eco_c", self.eco_c), ("eco", self.eco))
                         if on), "")
        with open(path, "w") as out:
            out.write(f"# generated by model/gen_cases.py{revision} from model/slsc_model.py: "
                      f"{self.title}\n")
            for line, value0, value1, group, mask in self.entries:
                out.write(f"E {line} {value0:04x} {value1:04x} {group} {mask}\n")
            for record in self.records:
                out.write(record + "\n")
            out.write("X\n")


def window_sums(rows):
    energies = [sum(r[c] * r[c] for r in rows) for c in range(CHANNELS)]
    pairs = {(i, i + m): sum(r[i] * r[i + m] for r in rows)
             for m in range(1, 7) for i in range(CHANNELS - m)}
    return energies, pairs


def clipping_value(rounding=False):
    """A constant sample whose coherent rows clip every lag's accumulator."""
    for value in range(1, 128):
        energies = [value * value] * CHANNELS
        pairs = {(i, i + m): value * value for m in range(1, 7) for i in range(CHANNELS - m)}
        _, means = pixel_of(energies, pairs, 6, rounding)
        if all(clips for _, clips in means):
            return value
    raise RuntimeError("no clipping row")


def interleave(case, lines, rows, first_rows=True, gap=None):
    for index in range(rows):
        for line in lines:
            gaps = gap() if gap else (0, 0, 0, 0)
            case.row(line, case.speckle(), first=first_rows and index == 0, gaps=gaps)


def workload():
    case = Case("workload", 11, "eight interleaved lines at the full input rate")
    case.read(CTRL)
    interleave(case, range(8), 25)
    return case


def basic():
    case = Case("basic", 12, "single lines, both windows, every max_lag, edge data")
    case.read_all()

    for index in range(20):
        case.row(5, case.speckle(), first=index == 0)

    for window in (1, 0):
        case.write(CTRL, (window << 8) | 6)
        for index in range(12):
            case.row(2, case.speckle(), first=index == 0)
        for lag in range(8):
            case.write(CTRL, (window << 8) | lag)
            for _ in range(3):
                case.row(2, case.speckle())
    case.write(CTRL, 0x106)

    for index in range(4):
        case.row(1, [0] * CHANNELS, first=index == 0)
    for _ in range(6):
        samples = case.speckle(amplitude=100)
        for channel in case.rng.sample(range(CHANNELS), 6) + [0, 31]:
            samples[channel] = 0
        case.row(1, samples)
    quiet = case.rng.sample(range(CHANNELS), 4)
    for _ in range(4):
        samples = case.noise(127)
        for channel in quiet:
            samples[channel] = 0
        case.row(1, samples)

    for index in range(18):
        case.row(4, [-128] * CHANNELS, first=index == 0)
    for _ in range(6):
        case.row(4, [127 if i % 2 else -128 for i in range(CHANNELS)])
    for _ in range(10):
        case.row(4, case.full_scale())

    coherent = clipping_value()
    case.write(CTRL, 0x101)
    for index in range(5):
        case.row(6, [coherent] * CHANNELS, first=index == 0)
    case.write(CTRL, 0x106)
    for index in range(5):
        case.row(6, [-coherent] * CHANNELS, gaps=(3, 0, 1, 0))

    for index in range(6):
        case.row(5, case.speckle(), first=index == 0, gaps=(index, 0, 0, 0))
    case.row(7, case.speckle(), first=True)
    case.row(0, case.speckle(), first=True)
    case.read_all()
    return case


def lines():
    case = Case("lines", 13, "eight interleaved lines, mixed windows, inactive lines")
    case.write(CTRL, 0x105)
    case.write(LINES, 0xBB)
    for line in range(8):
        case.write(CTRL, ((line & 1) << 8) | 5)
        case.row(line, case.speckle(), first=True)
    rng = case.rng

    def small_gaps():
        return tuple(rng.choice((0, 0, 0, 1, 2)) for _ in range(4))

    interleave(case, range(8), 17, first_rows=False, gap=small_gaps)
    case.write(LINES, 0xFF)
    case.write(CTRL, 0x107)
    case.row(2, case.speckle(), first=True)
    case.row(6, case.speckle(), first=True)
    interleave(case, [2, 6, 0, 5], 18, first_rows=False)
    case.write(CTRL, 0x000)
    for line in (7, 3):
        case.row(line, case.speckle(), first=True)
    interleave(case, [7, 3, 4], 10, first_rows=False, gap=small_gaps)
    case.read_all()
    if case.eco_c:
        case.title += ", truncate switched at the full rate"
        truncate_switches(case)
    if case.eco_d:
        case.title += ", clamp switched at the full rate"
        clamp_switches(case)
    return case


def truncate_switches(case):
    """CTRL writes that switch truncate, and max_lag in every other trial, while
    rows of all eight lines arrive at the full rate. Each row near a write is
    checked for one setting or the other, and where the write may land the row
    is judged by the next row's first beat, which is accepted one edge after
    the row starts."""
    case.write(CTRL, CTRL_RESET)
    case.write(LINES, LINES_RESET)
    for index in range(8):
        for line in range(8):
            case.row(line, case.full_scale(), first=index == 0)

    # The write is offered as the last beat of the first row below is
    # accepted, 18 edges before that row starts, and the delays move it over
    # one row time. Two passes with one cycle between them give both register
    # clock phases against the row starts.
    line = 0
    trial = 0
    for gap in (0, 1):
        case.drain()
        for index in range(2):
            case.row(line, case.speckle(amplitude=127), gaps=(gap if index == 0 else 0, 0, 0, 0))
            line = (line + 1) % 8
        for delay in range(37):
            old = (case.ctrl & 7, (case.ctrl >> 4) & 1)
            new = (4 if trial // 2 % 2 else 6, 1 - old[1])
            settings = [old, new] if old[0] == new[0] else [old, new, (old[0], new[1]),
                                                            (new[0], old[1])]
            ctrl = (case.ctrl & 0x100) | new[1] << 4 | new[0]
            groups = [case.new_group() for _ in range(2)]
            race = 0
            for index, group in enumerate(groups):
                samples = case.telling(line, settings)
                case.row(line, samples, lag_alt=new[0], truncate_alt=new[1], group=group,
                         race=race, race_margin=-1)
                if index == 0:
                    case.async_write(CTRL, ctrl, delay, sync=False)
                race = group
                line = (line + 1) % 8
            case.sync_all()
            case.row(line, case.speckle(amplitude=127), race=race, race_margin=-1)
            line = (line + 1) % 8
            case.join()
            trial += 1
    case.read_all()


def clamp_switches(case):
    """CTRL writes that switch clamp, and max_lag in every other trial, timed as
    in truncate_switches. Every row has a negative pixel under each setting it
    may take, so that the rows on both sides of a write show the setting."""
    case.write(CTRL, CTRL_RESET)
    for index in range(16):
        for line in range(8):
            case.row(line, case.ripple(NEGATIVE), first=index == 0)

    line = 0
    trial = 0
    for gap in (0, 1):
        case.drain()
        for index in range(2):
            case.row(line, case.negative(line), gaps=(gap if index == 0 else 0, 0, 0, 0))
            line = (line + 1) % 8
        for delay in range(37):
            old = (case.ctrl & 7, (case.ctrl >> 4) & 1, (case.ctrl >> 5) & 1)
            new = (4 if trial // 2 % 2 else 6, old[1], 1 - old[2])
            settings = [old, new]
            # A pixel sent as 0 shows no max_lag, so of the two mixed settings
            # only the one with clamp at 0 can be told apart.
            if old[0] != new[0]:
                settings.append((old[0] if old[2] else new[0], old[1], 0))
            ctrl = (case.ctrl & 0x110) | new[2] << 5 | new[0]
            groups = [case.new_group() for _ in range(2)]
            race = 0
            for index, group in enumerate(groups):
                samples = case.negative(line, settings=settings)
                case.row(line, samples, lag_alt=new[0], clamp_alt=new[2], group=group,
                         race=race, race_margin=-1)
                if index == 0:
                    case.async_write(CTRL, ctrl, delay, sync=False)
                race = group
                line = (line + 1) % 8
            case.sync_all()
            case.row(line, case.negative(line), race=race, race_margin=-1)
            line = (line + 1) % 8
            case.join()
            trial += 1
    case.read_all()


def windows():
    case = Case("windows", 14, "window_16, LINES and max_lag written during traffic")
    rng = case.rng
    interleave(case, range(8), 4)

    # window_16 cleared in mid-traffic: running lines keep 16
    case.async_write(CTRL, 0x006, 2)
    interleave(case, range(8), 1, first_rows=False)
    case.join()
    interleave(case, range(8), 14, first_rows=False)
    for line in (1, 3):
        case.row(line, case.speckle(), first=True)
    interleave(case, [1, 3, 0, 2], 11, first_rows=False)

    # line 3 made inactive in mid-traffic, then active again
    case.async_write(LINES, 0xF7, 1)
    interleave(case, [3, 0], 3, first_rows=False)
    case.join()
    case.row(3, case.speckle(), first=True)
    interleave(case, [3, 0], 3, first_rows=False)
    case.write(LINES, 0xFF)
    interleave(case, [3, 0], 2, first_rows=False)
    case.row(3, case.speckle(), first=True)
    interleave(case, [3, 0], 3, first_rows=False)

    # writes racing a first beat
    trials = [(gap, 0) for gap in range(6)] + [(0, delay) for delay in range(1, 4)]
    for index, (gap, delay) in enumerate(trials):
        line = index % 8
        case.drain()
        case.race_first_row(line, case.speckle(), LINES, case.lines ^ (1 << line), delay, gap)
        for _ in range(2):
            case.row(line, case.speckle())
        case.row(line, case.speckle(), first=True)
    case.write(LINES, 0xFF)
    for index, (gap, delay) in enumerate(trials[:6]):
        line = (index + 3) % 8
        case.drain()
        case.race_first_row(line, case.speckle(), CTRL, case.ctrl ^ 0x100, delay, gap)
        for _ in range(10):
            case.row(line, case.speckle(coherence=rng.random() * 0.5))
        case.row(line, case.speckle(), first=True)

    # max_lag written at the edge that starts a row
    lags = [3, 5, 1, 6, 2, 4, 6, 3, 1, 5, 2, 6, 4, 1, 5, 3]
    for index, lag in enumerate(lags):
        line = index % 4
        case.race_row_start(line, case.speckle(), (case.ctrl & 0x100) | lag, index // 2, index % 2)

    # max_lag written during traffic: rows near the write may take either value
    interleave(case, range(4), 2)
    for new_lag in (2, 7, 1, 4):
        recent = []
        for line in range(4):
            recent.append((line, case.speckle()))
        for line, samples in recent[:2]:
            case.row(line, samples)
        for line, samples in recent[2:]:
            case.row(line, samples, lag_alt=new_lag)
        case.async_write(CTRL, (case.ctrl & 0x100) | new_lag, rng.randrange(3), sync=False)
        case.row(4 + (new_lag & 3), case.speckle(), first=True, lag_alt=new_lag)
        case.join()
        case.sync_all()
        interleave(case, range(4), 2, first_rows=False)
    case.read_all()
    return case


def stalls():
    case = Case("stalls", 15, "input stalls and bursts against the latency limit")
    rng = case.rng
    started = set()

    def gap():
        pick = rng.random()
        if pick < 0.6:
            return 0
        if pick < 0.85:
            return rng.randint(1, 6)
        return rng.randint(7, 45)

    for burst in range(14):
        rows = rng.randint(1, 14)
        for _ in range(rows):
            line = rng.randrange(8)
            first = line not in started or rng.random() < 0.05
            started.add(line)
            gaps = (gap(), 0, 0, 0) if burst % 3 else tuple(gap() for _ in range(4))
            if burst % 4 == 0:
                gaps = (0, 0, 0, 0)
            case.row(line, case.speckle(), first=first, gaps=gaps)
        case.wait(rng.choice((0, 5, 17, 40, 90)))
    for lead in range(0, 40, 3):
        case.row(rng.randrange(8), case.speckle(), gaps=(lead, 0, 0, 0))
        case.row(rng.randrange(8), case.speckle(), gaps=(0, 0, 0, lead % 7))
    if case.sp:
        case.title += ", rows 0 to 7 cycles apart with windows and active lines changed between them"
        row_gaps(case)
    return case


def row_gaps(case):
    """Rows that start 0 to 7 cycles after the last row's step 31, on another
    line, on the same line and as first rows. The single-port lanes' write-back
    waits in lane 1 at gap 0 and in lane 0 at gap 1, when the new row reads."""
    rng = case.rng
    case.drain()
    line = rng.randrange(8)
    case.row(line, case.speckle())
    plan = [(gap, kind) for _ in range(3) for gap in range(4) for kind in ("other", "same", "first")]
    plan += [(gap, kind) for gap in range(4, 8) for kind in ("other", "same")]
    rng.shuffle(plan)
    for index, (gap, kind) in enumerate(plan):
        if kind == "other":
            line = (line + rng.randrange(1, 8)) % 8
        elif kind == "first":
            line = rng.randrange(8)
        case.timed_row(line, case.speckle(), gap, first=kind == "first", late=index % 2 == 1)

    # window length changed between rows, taken by the next first row
    for _ in range(2):
        target = rng.randrange(8)
        case.async_write(CTRL, case.ctrl ^ 0x100, 0)
        for gap in (0, 1):
            line = (target + rng.randrange(1, 8)) % 8
            case.timed_row(line, case.speckle(), gap)
        case.join()
        case.timed_row(target, case.speckle(), rng.randrange(2), first=True)
        for index in range(20):
            line = target if index % 3 else (target + rng.randrange(1, 8)) % 8
            case.timed_row(line, case.speckle(), rng.randrange(4), late=index % 2 == 0)

    # a line made inactive between rows, its rows taken without a start, and
    # active again
    quiet = rng.randrange(8)
    others = [line for line in range(8) if line != quiet]
    case.async_write(LINES, case.lines & ~(1 << quiet), 0)
    for gap in (1, 0):
        case.timed_row(rng.choice(others), case.speckle(), gap)
    case.join()
    case.row(quiet, case.speckle(), first=True)
    for index in range(8):
        case.timed_row(rng.choice(others), case.speckle(), rng.randrange(4))
        if index % 2:
            case.row(quiet, case.speckle())
    case.async_write(LINES, case.lines | (1 << quiet), 0)
    for gap in (0, 1):
        case.timed_row(rng.choice(others), case.speckle(), gap)
    case.join()
    case.timed_row(quiet, case.speckle(), rng.randrange(2), first=True)
    for index in range(12):
        line = quiet if index % 2 else rng.choice(others)
        case.timed_row(line, case.speckle(), rng.randrange(4))


def framing():
    case = Case("framing", 16, "framing errors, frame_error and line restarts")
    rng = case.rng
    interleave(case, range(4), 3)
    case.read(STATUS)

    # short runs set the flag and restart their line
    for length in (1, 2, 3):
        case.write(CTRL, 0x006)
        case.bad_run(length - 1, length)
        case.wait(4)
        case.read(STATUS)
        case.write(STATUS, 0, 0x1)
        case.write(STATUS, 1, 0xE)
        case.read(STATUS)
        case.write(STATUS, 1)
        case.read(STATUS)
        for _ in range(10):
            for line in range(4):
                case.row(line, case.speckle())
        case.write(CTRL, 0x106)

    # long runs are dropped up to their next tlast
    for length in (5, 6, 8, 11):
        line = rng.randrange(4)
        case.bad_run(line, length, gaps=[rng.choice((0, 0, 3)) for _ in range(length)])
        case.row((line + 1) % 4, case.speckle())
        case.wait(8)
        case.read(STATUS)
        case.write(STATUS, 1)
        for _ in range(3):
            case.row(line, case.speckle())

    # rows of inactive lines are quiet, their broken runs are not
    case.write(LINES, 0xDF)
    for index in range(3):
        case.row(5, case.speckle(), first=index == 0)
    case.wait(8)
    case.read(STATUS)
    case.bad_run(5, 2)
    case.wait(8)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.write(LINES, 0xFF)

    # errors between rows of other lines, back to back
    for index in range(12):
        case.row(index % 4, case.speckle())
        if index % 3 == 2:
            case.bad_run(rng.randrange(4, 8), rng.choice((1, 2, 3, 5, 7)))
            case.row(rng.randrange(4, 8), case.speckle())
    case.wait(8)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)

    # drops on both core phases against reads and clears of the flag
    case.drain()
    if case.eco:
        case.write(STATUS, 2)
    for length in (1, 2, 3, 5):
        for kind in (0, 1):
            for phase in (0, 1):
                for offset in range(-4, 5):
                    line = (offset + length + 2 * phase) % 8
                    case.emit(f"F {kind} {offset + 16} {phase} {length} {line}")
                    for engine in case.worlds:
                        engine.restart_line(line)
                for engine in case.worlds:
                    engine.restart_line(line)
    case.write(STATUS, 1)
    case.frame_error = 0
    case.read(STATUS)
    for line in range(8):
        case.row(line, case.speckle())
    case.read(STATUS)
    return case


def core_reset():
    case = Case("core_reset", 18, "core resets in mid-traffic, tails and the first run")
    rng = case.rng
    case.write(CTRL, 0x003)
    case.write(LINES, 0xEF)
    case.write(CTRL, 0x103)
    interleave(case, range(6), 3)
    case.write(CTRL, 0x004)

    # reset cuts a row, the tail is dropped silently
    samples = case.speckle()
    case.row(0, case.speckle())
    case.beats(1, False, samples, (0, 0), 0, 0, length=2, last_at=5)
    case.core_reset(0, 6)
    case.emit(f"B 0 {rng.randrange(16):x} 0 {pack(samples, 2):016x} 0 0 0 0")
    case.emit(f"B 0 {rng.randrange(16):x} 1 {pack(samples, 3):016x} 0 0 0 0")
    case.first_run = False
    case.wait(6)
    case.read_all()
    interleave(case, range(6), 10, first_rows=False)

    # a beat and a register write offered together as the reset ends
    case.row(2, case.speckle())
    case.core_reset(4, 3)
    case.async_write(LINES, case.lines, 0)
    case.row(2, case.speckle())
    case.join()
    case.read(LINES)

    # pixels in flight are lost; a row offered in the first cycle is taken
    for delay in (0, 1, 2, 5, 9, 14, 20, 30, 41, 47, 52):
        interleave(case, [rng.randrange(8)], 1, first_rows=False)
        case.row(rng.randrange(8), case.speckle())
        case.core_reset(delay, 2 + delay % 5)
        case.row(rng.randrange(8), case.speckle())
        case.row(rng.randrange(8), case.speckle())
    case.drain()

    # the register file runs on through a core reset
    case.bad_run(2, 2)
    case.wait(6)
    case.read(STATUS)
    case.core_reset(1, 12, join=False)
    case.wait(6)
    case.read(STATUS)
    case.write(LINES, 0xFF)
    case.read(CTRL)
    case.emit("K")
    case.read_all()

    # framing error next to the reset edge leaves the flag clear
    for delay in range(4):
        case.row(3, case.speckle())
        case.bad_run(3, 3)
        case.core_reset(delay, 3)
        case.read(STATUS)
        case.row(3, case.speckle())

    # first runs after a reset: short ones are tails, long ones are errors
    for length in (1, 3, 5):
        case.row(4, case.speckle())
        case.core_reset(3, 4)
        case.bad_run(4, length)
        case.wait(6)
        case.read(STATUS)
        case.write(STATUS, 1)
        for _ in range(2):
            case.row(4, case.speckle())
    case.core_reset(2, 5)
    case.row(6, case.speckle())
    case.bad_run(6, 2)
    case.wait(6)
    case.read(STATUS)
    case.write(STATUS, 1)
    interleave(case, range(8), 3, first_rows=False)

    # truncate is a register field, kept through core resets
    if case.eco_c:
        case.title += ", truncate kept through them"
        case.write(CTRL, 0x116)
        for index in range(8):
            for line in range(8):
                case.row(line, case.full_scale())
        for delay in (0, 7, 19, 33):
            case.row(delay % 8, case.full_scale())
            case.core_reset(delay, 3)
            case.read(CTRL)
            for index in range(8):
                for line in range(4):
                    case.row(line, case.full_scale())

        # a write during a core reset reaches the first rows after it
        case.core_reset(1, 12, join=False)
        case.write(CTRL, 0x106)
        case.emit("K")
        for index in range(8):
            for line in range(4, 8):
                case.row(line, case.full_scale())
        case.read_all()

    # clamp as well, on rows with negative pixels
    if case.eco_d:
        case.title += ", clamp kept through them"
        for line in range(8):
            case.row(line, case.negative(line, first=True), first=True)
        case.write(CTRL, 0x126)
        for index in range(4):
            for line in range(8):
                case.row(line, case.negative(line))
        for delay in (0, 7, 19, 33):
            case.row(delay % 8, case.negative(delay % 8))
            case.core_reset(delay, 3)
            case.read(CTRL)
            for index in range(4):
                for line in range(4):
                    case.row(line, case.negative(line))

        case.drain()
        case.row(5, case.negative(5))
        case.drain()
        case.core_reset(1, 12, join=False)
        case.write(CTRL, 0x106)
        case.emit("K")
        for index in range(4):
            for line in range(4, 8):
                case.row(line, case.negative(line))
        case.read_all()
    if case.sp:
        case.title += ", a waiting write-back dropped and resets at every step of a row"
        if RESET_EDGES:
            case.title += f", each reset taking effect {RESET_EDGES} core edges after its assertion"
        reset_waits(case)
    return case


def reset_waits(case):
    """Core resets asserted in the cycle in which a write-back waits, lane 1's
    at gap 0 and lane 0's at gap 1, and at each step of a running row. The
    rows after a reset carry no first flag but are their lines' first rows, so
    they read zero old sums in banks that hold the lines' earlier sums."""
    rng = case.rng
    case.drain()
    for index in range(8):
        gap = index % 2
        lines = rng.sample(range(8), 2)
        if index % 4 == 3:
            lines[1] = lines[0]
        case.row(lines[1], case.speckle())
        case.timed_row(lines[0], case.speckle(), rng.randrange(4))
        case.timed_row(lines[1], case.speckle(), gap, late=index % 4 < 2)
        # The last row's due word meets this row's first read 33 cycles after
        # the last row's start and waits in the cycle after, when the reset
        # comes.
        waiting = case.timing.start - 32 - gap + 34
        case.core_reset(waiting - RESET_EDGES - case.timing.now, 2 + index % 4)
        case.row(lines[1], case.speckle())
        case.timed_row(lines[0], case.speckle(), 1 - gap)
        case.timed_row(lines[1], case.speckle(), gap)
        case.timed_row(lines[0], case.speckle(), 1 - gap)

    # step s of a row is scheduled one cycle before the row start plus s
    for step in range(34):
        first, second = rng.sample(range(8), 2)
        case.row(first, case.speckle())
        case.timed_row(second, case.speckle(), rng.randrange(4))
        case.core_reset(case.timing.start - 1 + step - case.timing.now, 2 + step % 4)
        case.row(second, case.speckle())
        case.timed_row(first, case.speckle(), rng.randrange(2))
        case.timed_row(second, case.speckle(), rng.randrange(2))
    case.read_all()


def reg_reset():
    case = Case("reg_reset", 19, "register resets in mid-traffic and around row starts")
    rng = case.rng
    case.write(CTRL, 0x003)
    case.write(LINES, 0x7F)
    interleave(case, range(8), 3)
    case.bad_run(6, 2)
    case.wait(6)
    case.read(STATUS)

    # rows go on through the reset; lines keep their settings until a first row
    for line in range(3):
        case.row(line, case.speckle(), lag_alt=6)
    case.reg_reset(1, 4, join=False)
    for line in range(3, 6):
        case.row(line, case.speckle(), lag_alt=3)
    case.emit("K")
    case.read(CTRL)
    case.write(CTRL, 0x104)
    case.read_all()
    interleave(case, range(8), 10, first_rows=False)
    case.row(7, case.speckle(), first=True)
    case.row(6, case.speckle(), first=True)
    interleave(case, range(8), 10, first_rows=False)

    # a request in the first cycle after the reset ends
    case.drain()
    case.row(4, case.speckle())
    case.reg_reset(6, 2)
    case.async_write(LINES, 0xFF, 0)
    case.row(4, case.speckle())
    case.join()
    case.drain()
    case.reg_reset(0, 2)
    case.read(CTRL)
    case.reg_reset(3, 3)
    case.write(LINES, 0xFE)
    case.read(LINES)
    case.write(LINES, 0xFF)

    # reset at each phase around a row start: max_lag is old or default
    trials = [(gap, 0) for gap in range(7)] + [(0, delay) for delay in range(1, 13)]
    for index, (gap, delay) in enumerate(trials):
        line = index % 8
        case.drain()
        case.write(CTRL, 0x102)
        case.row(line, case.speckle())
        case.drain()
        case.reg_reset(delay, 2 + index % 4, join=False)
        case.row(line, case.speckle(), gaps=(gap, 0, 0, 0), lag_alt=2)
        case.emit("K")
        case.row(line, case.speckle())
    case.drain()

    # reset around a first row: the line takes window 8 or the default 16
    for index, (gap, delay) in enumerate(trials[::3]):
        line = (index + 2) % 8
        case.write(CTRL, 0x006)
        case.drain()
        group = case.new_group()
        case.reg_reset(delay, 3, join=False)
        old = case.worlds[0]
        new = copy.deepcopy(old)
        old.window_16 = 0
        case.worlds = [old, new]
        case.group = group
        case.row(line, case.speckle(), first=True, gaps=(gap, 0, 0, 0))
        case.emit("K")
        case.sync_all()
        for _ in range(11):
            case.row(line, case.speckle(coherence=rng.random() * 0.4))
        case.row(line, case.speckle(), first=True)
        case.collapse()
        assert len(case.worlds) == 1
    case.read_all()

    # reset around a row start with truncate set: the row takes both fields
    # from before the reset or both defaults
    if case.eco_c:
        case.title += ", truncate reset with max_lag"
        case.drain()
        for index in range(8):
            for line in range(8):
                case.row(line, case.full_scale())
        settings = [(6, 0), (2, 1), (6, 1), (2, 0)]
        for index, (gap, delay) in enumerate(trials):
            line = index % 8
            case.drain()
            case.write(CTRL, 0x112)
            case.row(line, case.speckle(amplitude=127))
            case.read(CTRL)
            case.drain()
            case.reg_reset(delay, 2 + index % 4, join=False)
            samples = case.telling(line, settings)
            case.row(line, samples, gaps=(gap, 0, 0, 0), lag_alt=2, truncate_alt=1)
            case.emit("K")
            case.row(line, case.telling(line, settings[:2]))
        case.read_all()

    # The same with clamp set, on first rows, whose pixel follows the row alone.
    # A clamped pixel of 0 hides max_lag, so one mixed setting is told apart
    # on rows negative at both lags, and the other on rows positive at lag 2.
    if case.eco_d:
        case.title += ", clamp reset with max_lag"
        case.drain()
        case.row(7, case.negative(7, first=True), first=True)
        for index, (gap, delay) in enumerate(trials):
            line = index % 8
            case.drain()
            case.write(CTRL, 0x122)
            case.row(line, case.negative(line, first=True), first=True)
            case.read(CTRL)
            case.drain()
            case.reg_reset(delay, 2 + index % 4, join=False)
            if index % 2:
                samples = case.negative(line, True, TURNING, [(2, 0, 1), (6, 0, 0), (6, 0, 1)])
            else:
                samples = case.negative(line, True, NEGATIVE, [(2, 0, 1), (6, 0, 0), (2, 0, 0)])
            case.row(line, samples, first=True, gaps=(gap, 0, 0, 0), lag_alt=2, clamp_alt=1)
            case.emit("K")
            case.row(line, case.negative(line, first=True), first=True)
        case.read_all()
    return case


def axi():
    case = Case("axi", 20, "register file and AXI4-Lite transfers")
    # Writes here that set CTRL bit 5 switch clamp in the ECO D revision.
    case.clamp_guard = True
    case.read_all()
    for addr in (0x01, 0x02, 0x03, 0x05, 0x07, 0x0B):
        case.read(addr)
    for addr in (0x0C, 0x10, 0x14, 0x40, 0x80, 0xF0, 0xFC, 0xFF):
        case.read(addr)

    case.write(CTRL, 0xFFFFFFFF, 0x1)
    case.read(CTRL)
    case.write(CTRL, 0x00000000, 0x2)
    case.read(CTRL)
    case.write(CTRL, 0xFFFFFFFF, 0xC)
    case.read(CTRL)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL)
    case.write(CTRL, 0x0000FE00)
    case.read(CTRL)
    case.write(0x02, 0x00000105)
    case.read(CTRL)
    case.write(LINES, 0x12345678, 0x1)
    case.read(LINES)
    case.write(LINES, 0x000000FF, 0xE)
    case.read(LINES)
    case.write(0x07, 0xFFFFFFA5)
    case.read(LINES)
    for addr in (0x0C, 0x20, 0x84, 0xFC):
        case.write(addr, 0xFFFFFFFF)
        case.read_all()

    case.bad_run(0, 2)
    case.bad_run(1, 1)
    case.wait(6)
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFFE)
    case.read(STATUS)
    case.write(STATUS, 0x00000001, 0x2)
    case.read(STATUS)
    case.write(0x0B, 0x00000001)
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS)

    # handshake variants
    case.write(LINES, 0x3C, bready_delay=3)
    case.read(LINES, rready_delay=4)
    case.write(CTRL, 0x102, aw_delay=0, w_delay=3)
    case.write(CTRL, 0x103, aw_delay=5, w_delay=0)
    case.read(CTRL, rready_delay=1)
    case.write(0x30, 0x1, bready_delay=2)
    case.read(0x30, rready_delay=2)
    case.write(LINES, 0xFF)
    case.write(CTRL, 0x106)

    # a request offered while a response waits
    case.request_behind(0, CTRL, 0, LINES, 0)
    case.request_behind(0, 0x60, 0, STATUS, 0)
    case.request_behind(1, LINES, 0x5A, CTRL, 0x005)
    case.read_all()
    case.request_behind(1, 0x70, 0x1, LINES, 0xFF)
    case.read_all()
    case.write(CTRL, 0x106)

    # write and read offered together
    case.write_read(CTRL, 0x104, 0xF, CTRL)
    case.write_read(LINES, 0x0F, 0x1, LINES)
    case.write_read(LINES, 0xF0, 0x1, CTRL)
    case.write_read(0x44, 0x7, 0xF, LINES)
    case.write_read(CTRL, 0x000, 0x2, 0x50)
    case.write_read(CTRL, 0x106, 0xF, CTRL)
    case.write(LINES, 0xFF)
    case.read_all()

    # register values reach the rows
    for lag in (0, 7, 3):
        case.write(CTRL, 0x100 | lag)
        for index in range(3):
            case.row(index, case.speckle(), first=True)
    case.write(CTRL, 0x106)
    case.read_all()
    if case.eco_c:
        case.title += ", truncate and the reserved bits beside it"
        truncate_register(case)
    if case.eco_d:
        case.title += ", clamp and the reserved bits beside it"
        clamp_register(case)
    return case


def truncate_register(case):
    # truncate with its byte lane and the reserved bits beside it
    for data, strb in ((0x10, 0x1), (0xFFFFFFEF, 0xE), (0xFFFFFFFF, 0xE), (0xEF, 0x1),
                       (0xFFFFFFEF, 0xF), (0x18, 0x1), (0xFFFFFFFF, 0x1), (0x00000100, 0xF)):
        case.write(CTRL, data, strb)
        case.read(CTRL)
    case.write(0x03, 0x116)
    case.read(CTRL)
    case.write(0x01, 0x006, 0x1)
    case.read(0x02)
    case.write_read(CTRL, 0x112, 0x1, CTRL)
    case.write_read(CTRL, 0x105, 0xF, CTRL)
    case.write_read(CTRL, 0x116, 0xF, LINES)
    case.request_behind(1, CTRL, 0x006, CTRL, 0x11F)
    case.read_all()
    case.request_behind(0, CTRL, 0, STATUS, 0)
    case.write(CTRL, 0x106)

    # the value reaches the rows, loud enough for it to tell
    for line in (1, 5):
        for index in range(8):
            case.row(line, case.full_scale(), first=index == 0)
    for ctrl in (0x116, 0x106, 0x014, 0x104, 0x116):
        case.write(CTRL, ctrl)
        for line in (1, 5):
            for _ in range(2):
                case.row(line, case.telling(line, [(ctrl & 7, 0), (ctrl & 7, 1)]))
    case.write(CTRL, 0x106)
    case.read_all()


def clamp_register(case):
    # clamp with its byte lane and the reserved bits beside it
    for data, strb in ((0x20, 0x1), (0xFFFFFFDF, 0xE), (0xFFFFFFFF, 0xE), (0xDF, 0x1),
                       (0xFFFFFFDF, 0xF), (0x28, 0x1), (0xC8, 0x1), (0xFFFFFFFF, 0x1),
                       (0x00000100, 0xF)):
        case.write(CTRL, data, strb)
        case.read(CTRL)
    case.write(0x03, 0x126)
    case.read(CTRL)
    case.write(0x01, 0x006, 0x1)
    case.read(0x02)
    case.write_read(CTRL, 0x122, 0x1, CTRL)
    case.write_read(CTRL, 0x105, 0xF, CTRL)
    case.write_read(CTRL, 0x136, 0xF, LINES)
    case.request_behind(1, CTRL, 0x0E6, CTRL, 0x11F)
    case.read_all()
    case.request_behind(0, CTRL, 0, STATUS, 0)
    case.write(CTRL, 0x106)

    # the value reaches the rows
    for line in (1, 5):
        for index in range(16):
            case.row(line, case.ripple(NEGATIVE), first=index == 0)
    for ctrl in (0x126, 0x106, 0x034, 0x124, 0x136, 0x106):
        case.write(CTRL, ctrl)
        for line in (1, 5):
            for _ in range(2):
                case.row(line, case.negative(line))
    case.read_all()


def rounding():
    case = Case("rounding", 21, "rounding in the align stage: ties of both signs, largest values")
    assert case.eco

    # loud rows give energies of 2^14 to 2^18, where the align stage drops bits
    for index in range(24):
        case.row(0, case.full_scale(), first=index == 0)
    case.write(CTRL, 0x006)
    for index in range(20):
        case.row(1, case.noise(127), first=index == 0)
    case.write(CTRL, 0x106)
    for index in range(20):
        for line in (2, 3):
            case.row(line, case.speckle(amplitude=127, coherence=0.5 + 0.5 * case.rng.random()),
                     first=index == 0)

    # 15 rows of -128 and one of 127 give the largest value, 65472.25, and a
    # second row of 127 makes every pair a tie at 65408.5
    for index in range(18):
        case.row(4, [-128] * CHANNELS if index < 15 else [127] * CHANNELS, first=index == 0)

    # channels of alternating sign give ties below zero on the odd lags
    for index in range(18):
        value = 127 if index % 8 else 126
        case.row(5, [value if c % 2 else -value for c in range(CHANNELS)], first=index == 0)

    case.read_all()
    return case


def saturation():
    case = Case("saturation", 22, "saturated flag: clips, clears that meet them, both resets")
    assert case.eco
    coherent = [clipping_value(rounding=True)] * CHANNELS

    def clip_row(line):
        case.row(line, coherent, first=True)
        assert case.clipping == "sure"

    case.read(STATUS)
    for index in range(8):
        case.row(0, case.speckle(coherence=0.3), first=index == 0)
    case.drain()
    assert case.saturated == 0
    case.read(STATUS)

    # a clip sets the flag; bit 0 and writes without the low strobe leave it
    clip_row(1)
    case.drain()
    case.read(STATUS)
    case.write(STATUS, 1)
    case.write(STATUS, 2, 0xE)
    case.read(STATUS)

    # each flag clears alone
    case.bad_run(2, 2)
    case.wait(6)
    case.read(STATUS)
    case.write(STATUS, 1)
    case.read(STATUS)
    case.bad_run(2, 3)
    case.wait(6)
    case.read(STATUS)
    case.write(STATUS, 2)
    case.read(STATUS)
    clip_row(1)
    case.drain()
    case.read(STATUS)
    case.write(STATUS, 3)
    case.read(STATUS)
    clip_row(3)
    case.drain()
    case.write(STATUS, 0xFFFFFFFD)
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS)

    # clears against a row's last clip, on both register clock phases
    for line in (2, 6):
        for phase in (0, 1):
            for offset in range(-5, 5):
                case.clip_trial(line, coherent, offset, phase)
    case.read(STATUS)

    # each reset alone clears the flag, and a read offered as it ends sees that
    clip_row(4)
    case.drain()
    case.read(STATUS)
    case.core_reset(3, 4)
    case.read(STATUS)
    clip_row(4)
    case.bad_run(5, 2)
    case.drain()
    case.read(STATUS)
    case.reg_reset(2, 3)
    case.read(STATUS)

    # a core reset loses a clip still in flight
    clip_row(0)
    case.core_reset(8, 3)
    case.read(STATUS)

    # a clip later in a long register reset sets the flag again
    # The row clips about 50 core cycles into the 64 of the reset, long after
    # the reset's own clear, so the outcome is known.
    case.drain()
    case.reg_reset(0, 32, join=False)
    case.row(7, coherent, first=True)
    case.emit("K")
    case.drain()
    case.saturated = 1
    case.read(STATUS)
    case.core_reset(1, 12, join=False)
    case.wait(6)
    case.read(STATUS)
    case.emit("K")
    case.read_all()
    for index in range(6):
        case.row(index, case.speckle(), first=True)
    case.drain()
    case.read(STATUS)
    return case


def truncation():
    case = Case("truncation", 23, "truncate set on eight interleaved lines at the full input rate")
    assert case.eco_c
    case.write(CTRL, 0x116)
    case.read(CTRL)

    # loud lines, where truncation changes pixels, beside the workload's rows
    for index in range(25):
        for line in range(8):
            amplitude = 127 if line % 2 else None
            case.row(line, case.speckle(amplitude=amplitude), first=index == 0)

    # the saturated flag works as before
    coherent = [clipping_value()] * CHANNELS
    case.drain()
    case.read(STATUS)
    case.row(2, coherent, first=True)
    assert case.clipping == "sure"
    case.drain()
    case.read(STATUS)
    case.write(STATUS, 2)
    case.read(STATUS)

    # rounding again from the next row on
    case.write(CTRL, 0x106)
    for index in range(4):
        for line in range(1, 8, 2):
            case.row(line, case.speckle(amplitude=127))
    case.read_all()
    if case.eco_d:
        case.title += ", negative pixels with and without clamp"
        negative_pixels(case)
    return case


def negative_pixels(case):
    # negative lines beside positive ones at the full rate, clamp set
    for line in range(0, 8, 2):
        case.row(line, case.negative(line, first=True), first=True)
    case.write(CTRL, 0x126)
    case.read(CTRL)
    for index in range(16):
        for line in range(8):
            samples = case.ripple(NEGATIVE) if line % 2 == 0 else case.speckle(amplitude=127)
            case.row(line, samples, first=index == 0 and line % 2 == 1)

    # Coherent rows give pixels above 0x4000, which clamp must pass. No row can
    # give a negative pixel below -0x4000, so these are the only pixels whose
    # bit 14 differs from the sign bit.
    for line in (1, 5):
        for _ in range(2):
            case.row(line, case.bright(line), first=True)

    # truncate with clamp: positive pixels truncate, negative ones are still 0
    case.write(CTRL, 0x136)
    case.read(CTRL)
    for index in range(4):
        for line in range(8):
            samples = case.ripple(NEGATIVE) if line % 2 == 0 else case.speckle(amplitude=127)
            case.row(line, samples)

    # Rows of alternating sign clip every lag, half of them at each end, and
    # give the pixel -1, the negative value nearest 0.
    value = clipping_value(rounding=True)
    alternating = [value if channel % 2 else -value for channel in range(CHANNELS)]
    case.write(CTRL, 0x126)
    case.drain()
    case.write(STATUS, 2)
    case.row(3, alternating, first=True)
    assert case.clipping == "sure"
    case.drain()
    case.read(STATUS)
    case.write(STATUS, 2)

    # clamp cleared: the same rows give their negative pixels
    case.row(3, case.negative(3, first=True), first=True)
    case.write(CTRL, 0x106)
    case.row(3, alternating, first=True)
    case.drain()
    case.read(STATUS)
    case.write(STATUS, 2)
    for index in range(4):
        for line in range(8):
            samples = case.ripple(NEGATIVE) if line % 2 == 0 else case.speckle(amplitude=127)
            case.row(line, samples)
    case.read_all()


CASES = [workload, basic, lines, windows, stalls, framing, core_reset, reg_reset, axi]
ECO_CASES = [rounding, saturation]
ECO_C_CASES = [axi, lines, core_reset, reg_reset, truncation]
ECO_D_CASES = ECO_C_CASES
SP_CASES = [stalls, core_reset]


def check_rounding():
    """The model's ECO align rule at ties and at the top, which no row can reach."""
    top = 1 << 20
    for pair, shift, value in ((8, -4, 1), (-8, -4, 0), (24, -4, 2), (-24, -4, -1),
                               (2, -2, 1), (-2, -2, 0), (-1, -1, 0), (top - 40, -4, 65534),
                               (top - 24, -4, 65535), (top - 8, -4, 65535), (top - 1, -4, 65535)):
        assert align(pair, shift, True) == value, (pair, shift, value)


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases from the model.")
    parser.add_argument("--revision", choices=("base", "eco", "eco_c", "eco_d", "sp", "sp_f"), default="base",
                        help="eco writes the cases of the ECO revision to tests/cases/eco, "
                             "eco_c and eco_d the ECO C and ECO D revisions' own cases to "
                             "tests/cases/eco_c and tests/cases/eco_d, sp those of the "
                             "low-power derivative to tests/cases/sp, and sp_f its core reset "
                             "case for a reset that takes effect two core edges late (ECO F) "
                             "to tests/cases/sp_f")
    args = parser.parse_args()
    global RESET_EDGES
    Case.eco = args.revision in ("eco", "eco_c", "eco_d", "sp", "sp_f")
    Case.eco_c = args.revision in ("eco_c", "eco_d", "sp", "sp_f")
    Case.eco_d = args.revision in ("eco_d", "sp", "sp_f")
    Case.sp = args.revision in ("sp", "sp_f")
    RESET_EDGES = 2 if args.revision == "sp_f" else 0
    if Case.eco:
        check_rounding()
    folder = OUTPUT if args.revision == "base" else os.path.join(OUTPUT, args.revision)
    builds = {"base": CASES, "eco": CASES + ECO_CASES, "eco_c": ECO_C_CASES,
              "eco_d": ECO_D_CASES, "sp": SP_CASES, "sp_f": [core_reset]}[args.revision]
    os.makedirs(folder, exist_ok=True)
    bare = 0
    unreached = []
    for build in builds:
        case = build()
        case.save(folder)
        print(f"{case.name}: {len(case.entries)} pixels, {len(case.records)} records")
        if Case.eco:
            print(f"  ties {case.ties[0]} above zero and {case.ties[1]} below, largest aligned "
                  f"value {case.largest}, {case.rounded} pixels changed by rounding")
        if Case.eco_c:
            print(f"  {case.truncated} pixels changed by truncate, {case.untold} loud rows "
                  f"that tell no setting apart")
        if Case.eco_d:
            for kind in ("write", "reset"):
                switches, near, telling, missing, partial = case.clamp_report(kind)
                if not switches:
                    continue
                print(f"  clamp switched by {switches} {kind}s, {near} rows within two rows "
                      f"of one, {telling} of them with a pixel that tells clamp apart, "
                      f"{missing} {kind}s without such a row on both sides"
                      + (f" ({partial} with one that tells it under one max_lag only)"
                         if partial else ""))
            bare += case.clamp_report("write")[3]
        if Case.sp:
            unreached += sp_report(case)
    # Every write that switches clamp needs a negative pixel on both sides, or
    # a row that takes the setting at the wrong time goes unseen. A register
    # reset may have a row positive at the old max_lag after it, which tells
    # the setting that takes the default max_lag with the old clamp.
    if bare:
        sys.exit(f"{bare} writes of clamp without a row on both sides whose pixel tells it apart")
    if unreached:
        sys.exit(f"the cases miss {', '.join(unreached)}")


def sp_report(case):
    """Row gaps and write-back waits of the single-port lanes in the case's
    timed stretches, and what the case must reach of them."""
    timing = case.timing
    timing.finish()
    counts = ", ".join(f"{count} of {gap}" for gap, count in enumerate(timing.gaps[:-1]))
    print(f"  row gaps {counts} and {timing.gaps[-1]} of 8 or more cycles; "
          f"{timing.untimed} rows outside timed stretches")
    print(f"  write-backs waiting: lane 0 {timing.waits[0]}, lane 1 {timing.waits[1]}, "
          f"of which dropped by a core reset: lane 0 {timing.dropped[0]}, lane 1 {timing.dropped[1]}")
    unreached = []
    if case.name == "stalls":
        unreached += [f"stalls' gap of {gap}" for gap in range(8) if not timing.gaps[gap]]
        unreached += [f"stalls' wait in lane {lane}" for lane in (0, 1) if not timing.waits[lane]]
    if case.name == "core_reset":
        unreached += [f"core_reset's drop in lane {lane}" for lane in (0, 1) if not timing.dropped[lane]]
    return unreached


if __name__ == "__main__":
    main()
