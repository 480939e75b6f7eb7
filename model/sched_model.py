#!/usr/bin/env python3
"""Cycle model of the ccp_view scheduler, store port and in-order retirement."""

import argparse
import random
import sys
from dataclasses import dataclass, field

KIND_REUSED = 0
KIND_NEW = 1
KIND_CONFIG = 2

# determinant operations p0 p1 p2 c0 c1 c2 d0 d1 d, the vertices each reads
# and the operations whose results it takes
DET_OPS = 9
OP_D = 8
DET_VERTICES = [(1, 2), (2, 0), (0, 1), (1, 2), (2, 0), (0, 1), (0,), (1,), (2,)]
DET_DEPENDS = [(), (), (), (0,), (1,), (2,), (3,), (4, 6), (5, 7)]


@dataclass
class Timing:
    # pick to the pick of an operation that takes its result (lane output bypassed)
    dependent: int = 5
    # pick of a chain's last operation to its slot asking for the store write
    written: int = 7
    # store grant of a vertex read to the pick of an operation that reads it
    read_to_pick: int = 3
    # pick of a determinant's last operation to its compute slot starting again
    slot_free: int = 2
    # pick of a determinant's last operation to the decision table showing it
    decided: int = 7
    # launch of a result beat to res_valid
    result_pipe: int = 4
    # top's issue of a beat to the beat at the head of the view queue
    broadcast: int = 5
    # queue pop to the top issuing against the returned credit
    credit: int = 3
    # cycles to fill a batch slot, one position a cycle
    fill_per_vertex: int = 1


@dataclass
class Config:
    lanes: int = 2
    transform_slots: int = 2
    compute_slots: int = 5
    window: int = 9
    credits: int = 6
    group_limit: int = 2
    timing: Timing = field(default_factory=Timing)


@dataclass
class Beat:
    kind: int
    index: int = 0
    triangle: int = -1
    vertex: int = 0
    batch: int = 0


@dataclass
class TransformTask:
    index: int
    created: int
    next_op: list = field(default_factory=lambda: [0, 0, 0, 0])
    ready: list = field(default_factory=lambda: [0, 0, 0, 0])
    written: list = field(default_factory=lambda: [None] * 4)
    granted: int = None

    def complete_at(self):
        if None in self.written:
            return None
        return max(self.written)


@dataclass
class Entry:
    triangle: int
    batch: int
    created: int
    waits: list
    keep: bool
    state: str = "pending"
    decided: int = None


@dataclass
class ComputeTask:
    entry: Entry
    started: int
    reads: int = 0
    vertex_ready: list = field(default_factory=lambda: [None] * 3)
    issued: list = field(default_factory=lambda: [None] * DET_OPS)


def torus_batch(rows, columns):
    def vertex(row, column):
        return (row % rows) * columns + (column % columns)

    triangles = []
    for row in range(rows):
        for column in range(columns):
            a = vertex(row, column)
            b = vertex(row + 1, column)
            c = vertex(row, column + 1)
            d = vertex(row + 1, column + 1)
            triangles.append((a, b, c))
            triangles.append((c, b, d))
    return triangles


def workload(batches, keeps):
    """A closed 8 by 16 grid per batch in strips: 128 vertices, 256 triangles."""
    beats = [Beat(KIND_CONFIG, address) for address in range(18)]
    triangle = 0
    sizes = []
    for batch in range(batches):
        triangles = torus_batch(8, 16)
        slot = batch % 2
        sent = set()
        sizes.append(1 + max(max(t) for t in triangles))
        for vertices in triangles:
            for number, vertex in enumerate(vertices):
                kind = KIND_REUSED if vertex in sent else KIND_NEW
                sent.add(vertex)
                beats.append(Beat(kind, slot * 128 + vertex, triangle, number, batch))
            triangle += 1
    return beats, keeps[:triangle], sizes


class ViewModel:
    def __init__(self, config, beats, keeps, sizes):
        self.config = config
        self.timing = config.timing
        self.beats = beats
        self.keeps = keeps
        self.sizes = sizes
        self.triangles = len(keeps)
        self.now = 0

        self.next_beat = 0
        self.credits = config.credits
        self.credit_returns = []
        self.in_flight = []
        self.queue = []

        self.transform = [None] * config.transform_slots
        self.transform_free = [0] * config.transform_slots
        self.compute = [None] * config.compute_slots
        self.compute_free = [0] * config.compute_slots
        self.table = []
        self.table_free = []
        self.assembly = []

        self.result_phase = 0
        self.last_result = 0
        self.first_issue = None
        self.retired = 0
        self.retired_batch = {}
        self.fill_end = {}
        self.batch_last = {}
        for beat in beats:
            if beat.kind != KIND_CONFIG:
                self.batch_last[beat.batch] = beat.triangle

        self.lane_busy = 0
        self.port_busy = 0
        self.stalls = {"transform slot": 0, "window": 0, "credit": 0, "batch slot": 0}
        self.peak = {"window": 0, "compute": 0}

    # top: batch slots, broadcast and credits

    def batch_ready(self, batch):
        if batch not in self.fill_end:
            start = 0
            if batch >= 1:
                if batch - 1 not in self.fill_end:
                    return False
                start = self.fill_end[batch - 1]
            if batch >= 2:
                if batch - 2 not in self.retired_batch:
                    return False
                start = max(start, self.retired_batch[batch - 2] + 1)
            self.fill_end[batch] = start + self.sizes[batch] * self.timing.fill_per_vertex
        return self.now >= self.fill_end[batch]

    def top_issue(self):
        while self.credit_returns and self.credit_returns[0] <= self.now:
            self.credit_returns.pop(0)
            self.credits += 1
        if self.next_beat >= len(self.beats):
            return
        beat = self.beats[self.next_beat]
        if beat.kind != KIND_CONFIG and not self.batch_ready(beat.batch):
            self.stalls["batch slot"] += 1
            return
        if self.credits == 0:
            self.stalls["credit"] += 1
            return
        self.credits -= 1
        if self.first_issue is None:
            self.first_issue = self.now
        self.in_flight.append((self.now + self.timing.broadcast, beat))
        self.next_beat += 1

    # view

    def free_transform_slot(self):
        for slot, task in enumerate(self.transform):
            if task is None and self.transform_free[slot] <= self.now:
                return slot
        return None

    def dispatch(self):
        if not self.queue or self.queue[0][0] > self.now:
            return None
        beat = self.queue[0][1]
        if beat.kind == KIND_CONFIG:
            idle = not self.table and all(task is None for task in self.transform)
            return beat if idle else None
        if beat.kind == KIND_NEW and self.free_transform_slot() is None:
            self.stalls["transform slot"] += 1
            return None
        if beat.vertex == 2 and len(self.table) + len(self.table_free) >= self.config.window:
            self.stalls["window"] += 1
            return None
        return beat

    def store_port(self):
        # writes by slot, then vertex reads of the oldest determinant, then result reads
        writes = [slot for slot, task in enumerate(self.transform)
                  if task is not None and task.granted is None
                  and task.complete_at() is not None and task.complete_at() <= self.now]
        if writes:
            return "write", writes[0]
        reads = [(task.started, slot) for slot, task in enumerate(self.compute)
                 if task is not None and task.reads < 3 and task.started < self.now]
        if reads:
            return "cull", min(reads)[1]
        if self.table and 1 <= self.result_phase <= 3:
            return "result", None
        return None, None

    def det_ready(self, task, op):
        if task.issued[op] is not None:
            return False
        for vertex in DET_VERTICES[op]:
            if task.vertex_ready[vertex] is None or task.vertex_ready[vertex] > self.now:
                return False
        for depend in DET_DEPENDS[op]:
            issued = task.issued[depend]
            if issued is None or issued + self.timing.dependent > self.now:
                return False
        return True

    def picks(self):
        # transform slots in order, then compute slots oldest first, each giving
        # at most group_limit operations, lowest operation first
        groups = []
        for slot, task in enumerate(self.transform):
            if task is not None:
                ready = [row for row in range(4)
                         if task.next_op[row] < 4 and task.ready[row] <= self.now]
                groups.append((0, slot, "transform", slot, ready))
        for slot, task in enumerate(self.compute):
            if task is not None:
                ready = [op for op in range(DET_OPS) if self.det_ready(task, op)]
                groups.append((1, task.started, "det", slot, ready))
        groups.sort()
        chosen = []
        for _, _, kind, slot, ready in groups:
            for op in ready[:self.config.group_limit]:
                if len(chosen) < self.config.lanes:
                    chosen.append((kind, slot, op))
        return chosen

    def step(self):
        now = self.now
        timing = self.timing
        self.top_issue()
        while self.in_flight and self.in_flight[0][0] <= now:
            self.queue.append(self.in_flight.pop(0))
        self.table_free = [t for t in self.table_free if t > now]

        port, port_slot = self.store_port()
        chosen = self.picks()
        beat = self.dispatch()

        start = None
        pending = [entry for entry in self.table if entry.state == "pending" and entry.created < now
                   and all(w.granted is not None and w.granted < now for w in entry.waits)]
        free = [slot for slot in range(len(self.compute))
                if self.compute[slot] is None and self.compute_free[slot] <= now]
        if pending and free:
            start = (pending[0], free[0])

        launch = None
        if self.table:
            head = self.table[0]
            if self.result_phase == 0 and head.decided is not None and head.decided <= now:
                launch = "header"
            elif 1 <= self.result_phase <= 3 and port == "result":
                launch = "vertex"

        if port is not None:
            self.port_busy += 1
        if port == "write":
            task = self.transform[port_slot]
            task.granted = now
            self.transform[port_slot] = None
            self.transform_free[port_slot] = now + 1
        elif port == "cull":
            task = self.compute[port_slot]
            task.vertex_ready[task.reads] = now + timing.read_to_pick
            task.reads += 1

        for kind, slot, op in chosen:
            self.lane_busy += 1
            if kind == "transform":
                task = self.transform[slot]
                task.next_op[op] += 1
                task.ready[op] = now + timing.dependent
                if task.next_op[op] == 4:
                    task.written[op] = now + timing.written
            else:
                task = self.compute[slot]
                task.issued[op] = now
                if op == OP_D:
                    task.entry.decided = now + timing.decided
                    task.entry.state = "computed"
                    self.compute[slot] = None
                    self.compute_free[slot] = now + timing.slot_free

        if start is not None:
            entry, slot = start
            entry.state = "computing"
            self.compute[slot] = ComputeTask(entry, now)

        if beat is not None:
            self.queue.pop(0)
            self.credit_returns.append(now + timing.credit)
            if beat.kind == KIND_NEW:
                slot = self.free_transform_slot()
                task = TransformTask(beat.index, now)
                task.ready = [now + 1] * 4
                self.transform[slot] = task
                self.assembly.append(task)
            elif beat.kind == KIND_REUSED:
                for task in self.transform:
                    if task is not None and task.index == beat.index and task.granted is None:
                        self.assembly.append(task)
            if beat.kind != KIND_CONFIG and beat.vertex == 2:
                waits = [t for t in self.assembly if t.granted is None or t.granted >= now]
                self.table.append(Entry(beat.triangle, beat.batch, now, waits, self.keeps[beat.triangle]))
                self.assembly = []

        if launch is not None:
            head = self.table[0]
            self.last_result = now + timing.result_pipe
            done = False
            if launch == "header":
                if head.keep:
                    self.result_phase = 1
                else:
                    done = True
            else:
                self.result_phase += 1
                done = self.result_phase == 4
            if done:
                self.result_phase = 0
                self.table.pop(0)
                self.table_free.append(now + 1)
                # the top frees the batch slot once the last result beat has left
                if self.batch_last.get(head.batch) == head.triangle:
                    self.retired_batch[head.batch] = now + timing.result_pipe
                self.retired = head.triangle + 1

        self.peak["window"] = max(self.peak["window"], len(self.table))
        self.peak["compute"] = max(self.peak["compute"], sum(task is not None for task in self.compute))
        self.now += 1

    def run(self, limit=2_000_000):
        while self.retired < self.triangles:
            self.step()
            if self.now > limit:
                raise RuntimeError("the model stopped making progress")
        cycles = self.last_result - self.first_issue
        return {
            "cycles": cycles,
            "cycles_per_triangle": cycles / self.triangles,
            "lane_busy": self.lane_busy / (cycles * self.config.lanes),
            "port_busy": self.port_busy / cycles,
            "stalls": dict(self.stalls),
            "peak": dict(self.peak),
        }


def make_config(args, lanes, window=None, compute_slots=None):
    timing = Timing(broadcast=args.broadcast, credit=args.credit, fill_per_vertex=args.fill)
    return Config(lanes=lanes, transform_slots=args.transform_slots,
                  compute_slots=compute_slots or args.compute_slots,
                  window=window or args.window, group_limit=args.group_limit, timing=timing)


def keep_stream(args):
    if args.keeps:
        with open(args.keeps) as stream:
            return [line.strip() == "1" for line in stream if line.strip()]
    rng = random.Random(args.seed)
    return [rng.random() < args.keep for _ in range(256 * args.batches)]


def measure(config, args, keeps):
    beats, keeps, sizes = workload(args.batches, keeps)
    return ViewModel(config, beats, keeps, sizes).run(), len(keeps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--window", type=int, default=9)
    parser.add_argument("--compute-slots", type=int, default=5)
    parser.add_argument("--transform-slots", type=int, default=2)
    parser.add_argument("--group-limit", type=int, default=2)
    parser.add_argument("--batches", type=int, default=8)
    parser.add_argument("--keep", type=float, default=0.5, help="share of triangles the view keeps")
    parser.add_argument("--keeps", help="file of keep decisions, one 0 or 1 a line, in broadcast order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broadcast", type=int, default=5)
    parser.add_argument("--credit", type=int, default=3)
    parser.add_argument("--fill", type=int, default=1, help="cycles per position to fill a batch slot")
    parser.add_argument("--sweep", action="store_true", help="also print the rate against window sizes")
    parser.add_argument("--goal", type=float, default=9.0)
    args = parser.parse_args()

    keeps = keep_stream(args)
    failed = False
    for lanes in args.lanes:
        config = make_config(args, lanes)
        result, triangles = measure(config, args, keeps)
        kept = sum(keeps[:triangles])
        print(f"lanes {lanes}: {triangles} triangles in {args.batches} batches, 0.5 new vertices "
              f"per triangle, {kept} kept, window {config.window}, "
              f"compute slots {config.compute_slots}, transform slots {config.transform_slots}")
        print(f"  {result['cycles']} cycles, {result['cycles_per_triangle']:.3f} cycles per triangle, "
              f"lanes busy {100 * result['lane_busy']:.1f}%, store port busy {100 * result['port_busy']:.1f}%")
        print(f"  peak window {result['peak']['window']}, peak compute slots {result['peak']['compute']}, "
              f"stall cycles {result['stalls']}")
        print(f"FIGURE model_cycles_per_triangle_lanes{lanes} {result['cycles_per_triangle']:.3f}")
        if result["cycles_per_triangle"] > args.goal:
            failed = True

    if args.sweep:
        print()
        print("window  compute slots  " + "  ".join(f"lanes {lanes}" for lanes in args.lanes))
        for window in range(6, 12):
            for compute in range(3, 7):
                rates = [measure(make_config(args, lanes, window, compute), args, keeps)[0]["cycles_per_triangle"]
                         for lanes in args.lanes]
                print(f"{window:6d}  {compute:13d}  " + "  ".join(f"{rate:7.3f}" for rate in rates))

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
