#!/usr/bin/env python3
import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hb_model as hb
from gen_cases import mix_taps

HALF_WORDS = hb.WORDS_PER_BANK // 2


@dataclass
class Settings:
    reorder_depth: int = 16
    corner_depth: int = 0  # 0 gives half the reorder depth
    spare_slots: int = 2
    queue_entries: int = 4
    beat_buffer: int = 2
    front_stages: int = 2  # tap register and position stage, ahead of the clamp register that allocates
    credit_latency: int = 2  # grant edge to the tile's credit counter
    bank_latency: int = 5  # grant edge to the response register, round-trip edges 2 to 7
    write_latency: int = 1  # response register to ring slot or corner entry
    held_stage: int = 1  # held pixel register between the response register and a ring slot

    @property
    def corners(self):
        return self.corner_depth or self.reorder_depth // 2


@dataclass
class Result:
    samples: int
    cycles: int
    steady_rate: float
    largest_round_trip: int
    classes: dict = field(default_factory=dict)

    @property
    def rate(self):
        return self.samples / self.cycles


# TAP PREPARATION

class TapInfo:
    __slots__ = ("fractional", "key", "reads")

    def __init__(self, geometry, tile, index, tap):
        position = hb.tap_position(geometry, tile, index, tap)
        self.fractional = not position.integer
        self.key = (position.x0, position.y0)
        self.reads = hb.read_addresses(geometry, tile, index, tap)


# TILE

class Tile:
    def __init__(self, index, taps, settings):
        self.index = index
        self.settings = settings
        self.taps = taps
        self.words = (len(taps) + 1) // 2

        # offset supply
        self.beats = deque()  # [first word, words left, arrival edge]
        self.beats_in_transit = 0
        self.written = 0
        self.read = 0
        self.readable = [False, False]
        self.word_register = deque()
        self.word_arrival = None  # (edge, taps) of the word being read

        # tap pipeline, the last stage allocates
        self.stages = [None] * (settings.front_stages + 1)
        self.slot_low = False
        self.corner_low = False

        # reorder ring
        depth = settings.reorder_depth
        self.ring_tap = [None] * depth
        self.ring_ready = [None] * depth  # edge at which the slot holds its result
        self.ring_head = 0
        self.ring_tail = 0
        self.ring_count = 0
        self.sharing = {}  # position -> slot of an integer tap with its read outstanding
        self.dependents = {}  # source slot -> shared slots

        # corner ring, entries [ring slot, corners missing]
        self.corner_ring = deque()

        # requests, tags and credits per group
        self.requests = [deque() for _ in range(hb.GROUPS)]  # (push edge, bank, word)
        self.tags = [deque() for _ in range(hb.GROUPS)]
        self.launches = [deque() for _ in range(hb.GROUPS)]
        self.credits = [settings.queue_entries] * hb.GROUPS
        self.credit_returns = deque()  # (edge, group)
        self.responses = deque()  # (write edge, group)

        self.retired = 0
        self.largest_round_trip = 0
        self.class_counts = {"fractional": 0, "integer": 0, "shared": 0}

    @property
    def done(self):
        return self.retired == len(self.taps)

    def buffer_room(self):
        return len(self.beats) + self.beats_in_transit < self.settings.beat_buffer

    # RESPONSES AND RESULTS

    def pending_writes(self, edge):
        written = []
        while self.responses and self.responses[0][0] == edge:
            _, group = self.responses.popleft()
            written.append((group, self.tags[group].popleft()))
        return written

    def apply_writes(self, edge, written):
        for _, destination in written:
            kind, target = destination
            if kind == "ring":
                ready = edge + self.settings.held_stage
                self.ring_ready[target] = ready
                position = self.taps[self.ring_tap[target]].key
                if self.sharing.get(position) == target:
                    del self.sharing[position]
                for slot in self.dependents.pop(target, ()):
                    self.ring_ready[slot] = ready
            else:
                target[1] -= 1
                if target[1] == 0:
                    self.ring_ready[target[0]] = edge

    # ALLOCATION

    def allocate(self, edge, tap_index, written):
        settings = self.settings
        info = self.taps[tap_index]
        slot = self.ring_tail
        self.ring_tail = (slot + 1) % settings.reorder_depth
        self.ring_count += 1
        assert self.ring_count <= settings.reorder_depth, "reorder ring overflow"
        self.ring_tap[slot] = tap_index
        self.ring_ready[slot] = None

        if info.fractional:
            entry = [slot, 4]
            self.corner_ring.append(entry)
            assert len(self.corner_ring) <= settings.corners, "corner ring overflow"
            for group, bank, word in info.reads:
                self.requests[group].append((edge, bank, word))
                self.tags[group].append(("corner", entry))
            self.class_counts["fractional"] += 1
            return

        source = self.sharing.get(info.key)
        if source is not None:
            self.class_counts["shared"] += 1
            if any(destination == ("ring", source) for _, destination in written):
                self.ring_ready[slot] = edge + settings.held_stage
            else:
                self.dependents.setdefault(source, []).append(slot)
            return

        group, bank, word = info.reads[0]
        self.requests[group].append((edge, bank, word))
        self.tags[group].append(("ring", slot))
        self.sharing[info.key] = slot
        self.class_counts["integer"] += 1

    # ONE EDGE

    def step(self, edge, crossbars):
        settings = self.settings
        ring_free = settings.reorder_depth - self.ring_count
        corner_free = settings.corners - len(self.corner_ring)
        written = self.pending_writes(edge)

        # retire into the lane from the registered state
        head = self.ring_head
        if self.ring_count and self.ring_ready[head] is not None and self.ring_ready[head] < edge:
            if self.taps[self.ring_tap[head]].fractional:
                assert self.corner_ring[0][0] == head, "corner ring out of step"
                self.corner_ring.popleft()
            self.ring_head = (head + 1) % settings.reorder_depth
            self.ring_count -= 1
            self.retired += 1

        # allocate unless the registered low flags hold the classifier
        waiting = self.stages[-1]
        hold = waiting is not None and (self.slot_low or (self.taps[waiting].fractional and self.corner_low))
        if not hold:
            if waiting is not None:
                self.allocate(edge, waiting, written)
            self.stages = [None] + self.stages[:-1]
            if self.word_register:
                self.stages[0] = self.word_register.popleft()
        self.apply_writes(edge, written)
        self.slot_low = ring_free < settings.spare_slots
        self.corner_low = corner_free < settings.spare_slots

        # launch requests
        for group in range(hb.GROUPS):
            queue = self.requests[group]
            if queue and queue[0][0] < edge and self.credits[group] > 0:
                _, bank, word = queue.popleft()
                self.credits[group] -= 1
                self.launches[group].append(edge)
                crossbars[group].queues[self.index].append((edge + 1, bank, word))
        while self.credit_returns and self.credit_returns[0][0] == edge:
            self.credits[self.credit_returns.popleft()[1]] += 1

        # offset SRAM, read slots on even edges and write slots on odd ones
        if self.word_arrival is not None and self.word_arrival[0] == edge:
            self.word_register.extend(self.word_arrival[1])
            self.word_arrival = None
            assert len(self.word_register) <= hb.TAPS_PER_WORD, "word register overrun"
        if edge % 2 == 0:
            self.read_slot(edge)
        else:
            self.write_slot(edge)

    def read_slot(self, edge):
        half = (self.read // HALF_WORDS) % 2
        if self.read == self.words or not self.readable[half]:
            return

        # The word arrives next edge, so the register must be empty by then. A
        # remaining tap leaves for sure only if it would pass even as a fractional tap.
        classifier_busy = self.stages[-1] is not None
        leaves = not classifier_busy or not (self.slot_low or self.corner_low)
        if len(self.word_register) > 1 or (self.word_register and not leaves):
            return

        self.word_arrival = (edge + 1, list(range(2 * self.read, min(2 * self.read + 2, len(self.taps)))))
        self.read += 1
        if self.read % HALF_WORDS == 0 or self.read == self.words:
            self.readable[half] = False

    def write_slot(self, edge):
        if not self.beats or self.beats[0][2] >= edge:
            return
        beat = self.beats[0]
        half = (beat[0] // HALF_WORDS) % 2
        if self.readable[half]:
            return
        self.written = beat[0] + 1
        beat[0] += 1
        beat[1] -= 1
        if beat[1] == 0:
            self.beats.popleft()
        if self.written % HALF_WORDS == 0 or self.written == self.words:
            self.readable[half] = True

    def response(self, group, grant_edge):
        settings = self.settings
        capture = grant_edge + settings.bank_latency
        launch = self.launches[group].popleft()
        self.largest_round_trip = max(self.largest_round_trip, capture - launch)
        self.responses.append((capture + settings.write_latency, group))
        self.credit_returns.append((grant_edge + settings.credit_latency, group))


# CROSSBAR

class Crossbar:
    def __init__(self, group, settings):
        self.group = group
        self.settings = settings
        self.queues = [deque() for _ in range(hb.TILES)]  # (arrival edge, bank, word)
        self.priority = [0] * hb.BANKS_PER_GROUP

    def step(self, edge, tiles):
        heads = {}
        for tile, queue in enumerate(self.queues):
            assert len(queue) <= self.settings.queue_entries, "crossbar queue overflow"
            if queue and queue[0][0] < edge:
                heads.setdefault(queue[0][1], []).append(tile)
        for bank, candidates in heads.items():
            first = self.priority[bank]
            winner = min(candidates, key=lambda tile: (tile - first) % hb.TILES)
            self.queues[winner].popleft()
            self.priority[bank] = (winner + 1) % hb.TILES
            tiles[winner].response(self.group, edge)


# LOAD PORT AND RUN

def simulate(geometry, tile_taps, settings, limit=200000):
    infos = [[TapInfo(geometry, tile, index, tap) for index, tap in enumerate(taps)]
             for tile, taps in enumerate(tile_taps)]
    tiles = [Tile(tile, infos[tile], settings) for tile in range(hb.TILES)]
    crossbars = [Crossbar(group, settings) for group in range(hb.GROUPS)]

    stream = deque()
    for beat in range(max((tile.words + 3) // 4 for tile in tiles)):
        for tile in tiles:
            first = beat * hb.WORDS_PER_BEAT
            if first < tile.words:
                stream.append((tile.index, first, min(hb.WORDS_PER_BEAT, tile.words - first)))
    load_stage = None
    arrivals = deque()  # (edge, tile, first, words)

    total = sum(len(taps) for taps in tile_taps)
    retired_by_edge = []
    edge = 0
    while not all(tile.done for tile in tiles):
        edge += 1
        if edge > limit:
            raise RuntimeError(f"no progress after {limit} cycles")

        # load port stage and tile load register
        while arrivals and arrivals[0][0] == edge:
            _, tile, first, words = arrivals.popleft()
            tiles[tile].beats_in_transit -= 1
            tiles[tile].beats.append([first, words, edge])
        moved = False
        if load_stage is not None and tiles[load_stage[0]].buffer_room():
            tile, first, words = load_stage
            tiles[tile].beats_in_transit += 1
            arrivals.append((edge + 1, tile, first, words))
            moved = True
        if load_stage is None or moved:
            load_stage = stream.popleft() if stream else None

        for crossbar in crossbars:
            crossbar.step(edge, tiles)
        for tile in tiles:
            tile.step(edge, crossbars)
        retired_by_edge.append(sum(tile.retired for tile in tiles))

    def edge_at(fraction):
        target = fraction * total
        return next(index for index, count in enumerate(retired_by_edge) if count >= target)

    low, high = edge_at(0.1), edge_at(0.9)
    steady = (retired_by_edge[high] - retired_by_edge[low]) / max(1, high - low)
    classes = {name: sum(tile.class_counts[name] for tile in tiles) for name in tiles[0].class_counts}
    return Result(samples=total, cycles=edge, steady_rate=steady,
                  largest_round_trip=max(tile.largest_round_trip for tile in tiles), classes=classes)


# WORKLOADS

def mix_workload(seed, fractional=0.4, shared=0.1):
    geometry = hb.Geometry(stride=1)
    return geometry, mix_taps(random.Random(seed), geometry, fractional=fractional, shared=shared)


def single_read_workload(tile_index, x, y):
    geometry = hb.Geometry(out_width=8, out_height=1)
    taps = [[] for _ in range(hb.TILES)]
    base_x, base_y = hb.tap_base(geometry, tile_index, 0)
    taps[tile_index] = [hb.Tap(16 * (x - base_x), 16 * (y - base_y), 128)]
    return geometry, taps


def uncontended_round_trip(settings):
    pixels = {}
    for y in range(hb.GRID):
        for x in range(hb.GRID):
            location = hb.bank_location(x, y)
            pixels.setdefault((location.group, location.bank), (x, y))
    largest = 0
    for tile in range(hb.TILES):
        for x, y in pixels.values():
            geometry, taps = single_read_workload(tile, x, y)
            largest = max(largest, simulate(geometry, taps, settings).largest_round_trip)
    return largest


# TABLE

def table(rows):
    header = ("workload", "REORDER_DEPTH", "samples per cycle, steady", "samples per cycle, whole run",
              "largest round trip", "bound")
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", type=int, nargs="*", default=[8, 12, 16, 20, 24])
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corner-depth", type=int, default=0)
    arguments = parser.parse_args()
    started = time.time()

    rows = []
    mix_classes = None
    for depth in arguments.depths:
        settings = Settings(reorder_depth=depth, corner_depth=arguments.corner_depth)
        geometry, taps = mix_workload(arguments.seed)
        result = simulate(geometry, taps, settings)
        mix_classes = result.classes
        rows.append(("40/50/10 mix", str(depth), f"{result.steady_rate:.2f}", f"{result.rate:.2f}",
                     str(result.largest_round_trip), "5 (minimum)"))

    settings = Settings(reorder_depth=16, corner_depth=arguments.corner_depth)
    geometry, taps = mix_workload(arguments.seed, fractional=1.0, shared=0.0)
    result = simulate(geometry, taps, settings)
    rows.append(("all fractional", "16", f"{result.steady_rate:.2f}", f"{result.rate:.2f}",
                 str(result.largest_round_trip), "4 (bank bound)"))

    round_trip = uncontended_round_trip(settings)
    rows.append(("one read, no contention", "16", "", "", str(round_trip), "8 (maximum)"))

    print(table(rows))
    total = sum(mix_classes.values())
    shares = ", ".join(f"{name} {100 * count / total:.1f}%" for name, count in mix_classes.items())
    print(f"\nmix as classified: {shares}")
    print(f"run time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
