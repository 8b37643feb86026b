#!/usr/bin/env python3
"""Cycle model of the burst schedule."""

import argparse
import sys

RW_LATENCY = 11
SNAPSHOT_CYCLES = 40
OUTPUT_DELAY = 3
CHANNELS = 4

# work memory of each slot: S0 and S2 in u_work0, S1 and S3 in u_work1
SLOT_MEMORY = {0: 0, 1: 1, 2: 0, 3: 1}


def engine_passes(kind, transform):
    """Passes of an engine task as (name, cycles, slot accesses)."""
    if kind == "R":
        return [("load", 270, 128), ("forward", transform, 1280), ("store", 270, 128)]
    if kind == "P":
        return [("echo power", 270, 128), ("inverse", transform, 1280), ("error", 200, 192),
                ("forward", transform, 1280), ("step", 270, 256), ("inverse", transform, 1280),
                ("output", 140, 64)]
    return [("inverse", transform, 1280), ("mask", 140, 128), ("forward", transform, 1280)]


def lane_accesses(kind, offset):
    """True when a lane pass touches its channel's work slot at this offset."""
    if kind == "F":
        pair, position = divmod(offset - RW_LATENCY, 64)
        return 0 <= pair < 64 and position in (62, 63)
    if kind == "K":
        return RW_LATENCY <= offset < RW_LATENCY + 128
    if kind == "B":
        return offset < 256 and offset % 2 == 0
    return False


LANE_CYCLES = {"F": 4096, "U": 4096, "K": 128, "B": 256}


class Task:
    def __init__(self, kind, channel, resource, transform=0):
        self.kind = kind
        self.channel = channel
        self.resource = resource
        self.name = "%s%d" % (kind, channel) if kind != "R" else "R"
        self.start = None
        self.end = None
        self.skipped = False
        if resource == "engine":
            self.passes = engine_passes(kind, transform)
            self.pass_index = 0
            self.pass_done = 0
            self.pass_starts = {}
            self.stalls = 0
        else:
            # a lane pass ends when its last write has landed
            self.length = LANE_CYCLES[kind] + RW_LATENCY

    @property
    def slot(self):
        return 0 if self.kind == "R" else self.channel


def lane_order(lanes, lane):
    if lanes == 1:
        return (["F%d" % c for c in range(4)]
                + [name for c in range(4) for name in ("U%d" % c, "K%d" % c)]
                + ["B%d" % c for c in range(4)])
    first, second = lane, lane + 2
    return ["F%d" % first, "F%d" % second, "U%d" % first, "K%d" % first,
            "U%d" % second, "K%d" % second, "B%d" % first, "B%d" % second]


class Burst:
    """One hop: reference transform, snapshot and burst, cycle by cycle."""

    def __init__(self, lanes, transform, adapting):
        self.lanes = lanes
        self.transform = transform
        self.adapting = adapting
        self.tasks = {}
        self.queues = {}

        reference = Task("R", 0, "engine", transform)
        self.tasks["R"] = reference
        engine = [reference]
        for kind in ("P", "C"):
            for c in range(CHANNELS):
                task = Task(kind, c, "engine", transform)
                self.tasks[task.name] = task
                engine.append(task)
        self.queues["engine"] = engine
        for lane in range(lanes):
            queue = []
            for name in lane_order(lanes, lane):
                task = Task(name[0], int(name[1]), "lane%d" % lane)
                self.tasks[name] = task
                queue.append(task)
            self.queues["lane%d" % lane] = queue
        for name, task in self.tasks.items():
            if task.kind in "UKCB" and not adapting[task.channel]:
                task.skipped = True
        self.burst_start = None
        self.snapshot_end = SNAPSHOT_CYCLES
        self.owners = []
        self.conflicts = []

    def finished(self, name):
        task = self.tasks[name]
        return task.skipped or task.end is not None

    def step_done(self, channel):
        task = self.tasks["P%d" % channel]
        return task.end is not None or task.pass_index > 4

    def ready(self, task, cycle):
        """Start condition of a task beyond its resource order."""
        if task.kind == "R":
            return True
        if self.burst_start is None:
            if self.tasks["R"].end is None or cycle < self.snapshot_end:
                return False
            self.burst_start = cycle
        c = task.channel
        if task.kind == "F":
            return True
        if task.kind == "P":
            return self.finished("F%d" % c)
        if task.kind == "U":
            return self.step_done(c)
        if task.kind == "K":
            return self.finished("P%d" % c)
        if task.kind == "C":
            return self.finished("K%d" % c)
        return self.finished("C%d" % c)

    def pass_ready(self, task):
        """The step pass of P(c) waits for U(c-1), since u_refm holds one G."""
        name = task.passes[task.pass_index][0]
        if task.kind == "P" and name == "step" and task.channel > 0:
            return self.finished("U%d" % (task.channel - 1))
        return True

    def run(self, limit=200000):
        position = {resource: 0 for resource in self.queues}
        for cycle in range(limit):
            active = {}
            for resource, queue in self.queues.items():
                while position[resource] < len(queue) and queue[position[resource]].skipped:
                    position[resource] += 1
                if position[resource] == len(queue):
                    continue
                task = queue[position[resource]]
                if task.start is None:
                    if not self.ready(task, cycle):
                        continue
                    task.start = cycle
                active[resource] = task

            if not active and all(position[r] == len(q) for r, q in self.queues.items()):
                return cycle

            # lane accesses to the work memories this cycle
            lane_memories = set()
            for resource, task in active.items():
                if resource != "engine" and lane_accesses(task.kind, cycle - task.start):
                    lane_memories.add(SLOT_MEMORY[task.slot])

            # slot and G ownership
            slot_owner = {}
            for resource, task in active.items():
                if task.kind == "U":
                    continue
                if task.slot in slot_owner:
                    self.conflicts.append((cycle, "slot S%d" % task.slot, slot_owner[task.slot], task.name))
                slot_owner[task.slot] = task.name
            self.owners.append(slot_owner)
            g_owner = [c for c in range(CHANNELS) if self.holds_g(c, cycle)]
            if len(g_owner) > 1:
                self.conflicts.append((cycle, "G", "P%d" % g_owner[0], "P%d" % g_owner[1]))

            # advance
            for resource, task in active.items():
                if resource == "engine":
                    self.advance_engine(task, cycle, lane_memories)
                elif cycle - task.start + 1 >= task.length:
                    task.end = cycle + 1
                if task.end is not None:
                    position[resource] += 1
        raise RuntimeError("schedule did not finish")

    def holds_g(self, channel, cycle):
        """G of a channel lives from its step pass until its update ends."""
        task = self.tasks["P%d" % channel]
        start = task.pass_starts.get(4)
        if start is None or start > cycle:
            return False
        update = self.tasks["U%d" % channel]
        if update.skipped:
            step_end = task.pass_starts.get(5)
            return step_end is None or cycle < step_end
        return update.end is None or cycle < update.end

    def advance_engine(self, task, cycle, lane_memories):
        if task.pass_done == 0 and task.pass_index not in task.pass_starts:
            if not self.pass_ready(task):
                task.stalls += 1
                return
            task.pass_starts[task.pass_index] = cycle
        name, cycles, accesses = task.passes[task.pass_index]
        done = task.pass_done
        access = (done + 1) * accesses // cycles > done * accesses // cycles
        if access and SLOT_MEMORY[task.slot] in lane_memories:
            task.stalls += 1
            return
        task.pass_done += 1
        if task.pass_done == cycles:
            task.pass_index += 1
            task.pass_done = 0
            if task.pass_index == len(task.passes):
                task.end = cycle + 1
                task.pass_starts[task.pass_index] = cycle + 1
            elif task.pass_index == 5 and task.kind == "P":
                task.pass_starts[5] = cycle + 1

    def report(self):
        tasks = [t for t in self.tasks.values() if not t.skipped]
        burst_end = max(t.end for t in tasks)
        first_output = self.tasks["P3"].end + OUTPUT_DELAY
        return {
            "reference": self.tasks["R"].end,
            "burst_start": self.burst_start,
            "burst": burst_end - self.burst_start,
            "latency": first_output,
            "latency_leading": first_output - self.tasks["R"].end + SNAPSHOT_CYCLES,
            "stalls": sum(t.stalls for t in tasks if t.resource == "engine"),
            "conflicts": self.conflicts,
        }


def timeline(burst):
    rows = []
    for task in sorted((t for t in burst.tasks.values() if not t.skipped), key=lambda t: (t.start, t.name)):
        slot = "" if task.kind == "U" else "S%d" % task.slot
        rows.append("%-4s %-7s %-3s %7d %7d" % (task.name, task.resource, slot, task.start, task.end))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="burst schedule model")
    parser.add_argument("--timeline", type=int, choices=(1, 2), help="print the task table of one LANES value")
    parser.add_argument("--transform", type=int, default=1400)
    args = parser.parse_args(argv)

    failures = 0
    print("%-6s %-9s %-9s %9s %9s %9s %9s %7s" % ("LANES", "transform", "adapting", "reference", "latency",
                                                  "ref lead", "burst", "stalls"))
    for lanes in (1, 2):
        for transform in (1300, 1400):
            for adapting in ((True,) * 4, (False,) * 4):
                burst = Burst(lanes, transform, adapting)
                burst.run()
                result = burst.report()
                print("%-6d %-9d %-9s %9d %9d %9d %9d %7d" % (
                    lanes, transform, "all" if adapting[0] else "none", result["reference"],
                    result["latency"], result["latency_leading"], result["burst"], result["stalls"]))
                for conflict in result["conflicts"][:5]:
                    print("  conflict at cycle %d on %s: %s and %s" % conflict)
                failures += len(result["conflicts"])
                if result["latency"] > 46080:
                    print("  latency over 46,080 cycles")
                    failures += 1
    if args.timeline:
        burst = Burst(args.timeline, args.transform, (True,) * 4)
        burst.run()
        print()
        print("%-4s %-7s %-3s %7s %7s" % ("task", "unit", "slot", "start", "end"))
        print("\n".join(timeline(burst)))
    print("schedule", "FAILED" if failures else "passed: no slot or G held by two owners")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
