#!/usr/bin/env python3
"""Bank port schedule of the low-power derivative's lanes, cycle by cycle.

Prints the tables of the specification's section on the single-port bank
access plan: for rows that follow each other after a gap of 0 to 7 cycles,
the waits and the latest write of every lane, and the same rows under the
two rejected word maps.
"""

import argparse
import sys

LANES = 7
STEPS = 32


def lane_steps(lane):
    return list(range(lane, STEPS))


def words(lane, pairing):
    """Steps of each word, keyed by word address within a line."""
    table = {}
    for step in lane_steps(lane):
        if pairing == "lane":
            word, half = (step - lane) // 2, (step - lane) % 2
            if step == STEPS - 1:
                half = 1
        else:
            word, half = step // 2, step % 2
        table.setdefault(word, {})[half] = step
    return table


def run(lane, starts, first_rows, pairing="lane", write_back="elastic", resets=()):
    """Simulates one lane's port over rows that start at the given cycles.

    A step scheduled in cycle c reads its word in cycle c+1 if it is the
    word's first step, and its sum leaves the adder in cycle c+3. The word is
    due when its last step's sum leaves the adder. Returns the faults and, for
    every word written, the cycles it was due and written.
    """
    word_table = words(lane, pairing)
    scheduled = {}
    reads = {}
    dues = {}
    for row, start in enumerate(starts):
        for word, halves in word_table.items():
            steps = sorted(halves.values())
            first_cycle = start + steps[0]
            for step in steps:
                scheduled[start + step] = True
            if not first_rows[row]:
                reads[first_cycle + 1] = (row, word)
            dues[start + steps[-1] + 3 + (write_back == "register")] = (row, word)
    faults = []
    written = []
    waiting = None
    end = max(dues) + 8
    for cycle in range(end + 1):
        if cycle in resets:
            waiting = None
            continue
        read = reads.get(cycle)
        due = dues.get(cycle)
        allowed = scheduled.get(cycle - 4, False)
        write = None
        if write_back in ("fixed", "register"):
            if due is not None:
                write = (due, cycle)
                if read is not None:
                    faults.append(f"cycle {cycle}: word {due[1]} written and word {read[1]} read")
        else:
            if read is not None and waiting is not None and waiting[0][1] == read[1]:
                faults.append(f"cycle {cycle}: word {read[1]} read while its write waits")
            if waiting is not None and read is None and allowed:
                write = waiting
                waiting = None
            if due is not None:
                if read is None and write is None and allowed:
                    write = (due, cycle)
                elif waiting is not None:
                    faults.append(f"cycle {cycle}: word {due[1]} due while word {waiting[0][1]} waits")
                else:
                    waiting = (due, cycle)
        if write is not None:
            (row, word), due_cycle = write
            if not allowed:
                faults.append(f"cycle {cycle}: word {word} written with no sum in the sum register")
            written.append((row, word, due_cycle, cycle))
    if waiting is not None:
        faults.append(f"word {waiting[0][1]} of row {waiting[0][0]} never written")
    return faults, written


def row_starts(gap, rows):
    return [row * (STEPS + gap) for row in range(rows)]


def gap_table(pairing="lane", write_back="elastic", rows=4, first=False):
    lines = []
    for gap in range(8):
        starts = row_starts(gap, rows)
        waits = []
        late = 0
        faults = []
        for lane in range(LANES):
            found, written = run(lane, starts, [first] * rows, pairing, write_back)
            faults += [f"lane {lane}, {fault}" for fault in found]
            lane_waits = sum(1 for _, _, due, done in written if done > due)
            late = max([late] + [done - due for _, _, due, done in written])
            if lane_waits:
                waits.append(f"{lane} ({lane_waits})")
        lines.append((gap, ", ".join(waits) or "none", late, faults))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rows", type=int, default=4)
    args = parser.parse_args()

    failed = False
    print("elastic write-back, words paired from each lane's first step")
    print("gap  lanes that wait (words)      latest write")
    for gap, waits, late, faults in gap_table(rows=args.rows):
        print(f"{gap:3}  {waits:28} {late} cycle(s) after due")
        for fault in faults:
            print(f"     fault: {fault}")
            failed = True
    for gap, waits, late, faults in gap_table(rows=args.rows, first=True):
        if faults or late:
            print(f"first rows, gap {gap}: {faults or late}")
            failed = True
    print("first rows of their lines (no reads): no wait at any gap")

    # a reset in the cycle after every due that waits drops the word
    for gap in range(8):
        starts = row_starts(gap, 2)
        for lane in range(LANES):
            _, written = run(lane, starts, [False, False])
            for _, _, due, done in written:
                if done > due:
                    faults, _ = run(lane, starts, [False, False], resets={due + 1})
                    if faults:
                        print(f"reset after a wait, gap {gap}, lane {lane}: {faults}")
                        failed = True
    print("a reset while a word waits drops it, and no fault follows")

    for title, pairing, write_back in (("write-back at a fixed cycle, from the adder", "lane", "fixed"),
                                       ("write-back at a fixed cycle, from the sum register", "lane", "register"),
                                       ("elastic write-back, words paired by step[4:1]", "step", "elastic")):
        print()
        print(title)
        for gap, waits, late, faults in gap_table(pairing, write_back, args.rows):
            shown = faults[0] if faults else "no fault"
            more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
            print(f"{gap:3}  {shown}{more}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
