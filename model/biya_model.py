#!/usr/bin/env python3
# Biya-ADSB reference model

import argparse
import copy
import sys

import numpy as np

BEAMS = 16
RING = 1536
POLYNOMIAL = 0x1FFF409
PULSE_TAPS = (45, 35, 10, 0)
QUIET_TAPS = (40, 30, 20, 5)
QUIET_CHIPS = (1, 3, 5, 8)
PULSE_CHIPS = (0, 2, 7, 9)
SEGMENT = 40
RECIPROCAL = {15: 4369, 5: 13107, 20: 3277}
DISPATCH_MARGIN = 32


class Config:
    def __init__(self):
        self.slots = 6
        self.detect_enable = 1
        self.thresh = 0x24
        self.retrig = 0x20
        self.conf = 0x40
        self.noise = 0x0806
        self.pass_enable = 1
        self.keep_failed = 0
        self.repair_enable = 1
        self.pass_conf = 0x20

    def write(self, address, data):
        # Apply an AHB write as the bench issues it
        if address == 0x0000:
            self.pass_enable = data & 1
            self.keep_failed = (data >> 1) & 1
            self.repair_enable = (data >> 2) & 1
        elif address == 0x002C:
            self.pass_conf = data & 0xFF
        elif 0x1000 <= address < 0x2400:
            register = (address >> 2) & 0xFF
            if register == 0x00:
                self.detect_enable = data & 1
            elif register == 0x01:
                self.thresh = data & 0xFF
            elif register == 0x02:
                self.retrig = data & 0xFF
            elif register == 0x03:
                self.conf = data & 0xFF
            elif register == 0x04:
                self.noise = data & 0xFFFF


def read_vectors(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(line)
    raw = np.frombuffer(bytes.fromhex("".join(words)), dtype=np.uint8).reshape(len(words), 2 * BEAMS)
    raw = raw[:, ::-1].astype(np.int16)
    raw = np.where(raw > 127, raw - 256, raw)
    real = raw[:, 0::2].copy()
    imag = raw[:, 1::2].copy()
    return real, imag


def magnitude(real, imag):
    a = np.abs(real.astype(np.int32))
    b = np.abs(imag.astype(np.int32))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def pulse_sums(mag):
    padded = np.vstack([np.zeros((4, mag.shape[1]), dtype=np.int32), mag])
    total = np.zeros_like(mag)
    for k in range(5):
        total += padded[4 - k:4 - k + mag.shape[0]]
    return total


def remainder(bits):
    register = 0
    for bit in bits:
        register = (register << 1) | int(bit)
        if register & (1 << 24):
            register ^= POLYNOMIAL
    return register


def chip_magnitude(re, im):
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


# Partition

class Slot:
    def __init__(self, index, beam, start, level, under):
        self.index = index
        self.beam = beam
        self.start = start
        self.level = level
        self.under = under
        self.overlapped = False
        self.overlap_pending = False
        self.bits = [0] * 112
        self.low = [0] * 112
        self.count = 0
        self.length = None
        self.opened = False

    def bit_count(self):
        return self.length if self.length else 112

    def covers(self, s):
        return self.start + 2 < s < self.start + 80 + 10 * self.bit_count()

    def chip_state(self, chip):
        # Return "pulse", "quiet" or "unknown" for one chip of this reply
        if chip < 0:
            return None
        if chip < 16:
            return "pulse" if chip in PULSE_CHIPS else "quiet"
        bit = (chip - 16) // 2
        if bit >= self.bit_count():
            return None
        if bit >= self.count:
            return "unknown"
        first = (chip - 16) % 2 == 0
        return "pulse" if (self.bits[bit] == 1) == first else "quiet"

    def touches(self, first_sample):
        # Return True when one of five samples lies in a pulse or unsliced chip
        for sample in range(first_sample, first_sample + 5):
            offset = sample - self.start
            if offset < 0:
                continue
            state = self.chip_state(offset // 5)
            if state in ("pulse", "unknown"):
                return True
        return False


class Partition:
    def __init__(self, index, config, p_sums):
        self.index = index
        self.config = config
        self.p = p_sums
        self.floor = [0, 0, 0, 0]
        self.slots = [None] * config.slots
        self.events = []
        self.preambles = 0
        self.slot_full = False
        self.false_opens = 0

    def free_slot(self):
        for i, slot in enumerate(self.slots):
            if slot is None:
                return i
        return None

    def open_slot(self, beam, s, level, under):
        index = self.free_slot()
        if index is None:
            self.slot_full = True
            return None
        slot = Slot(index, beam, s, level, under)
        self.slots[index] = slot
        self.preambles += 1
        return slot

    def event(self, n, kind, slot):
        self.events.append((n, self.index, kind, slot.index, slot.start, slot.beam, slot.level,
                            slot.under, slot.overlapped, slot.length == 112 if slot.length else True,
                            slot.count, list(slot.bits), list(slot.low)))

    def slice(self, n):
        for slot in self.slots:
            if slot is None:
                continue
            i = slot.count
            if n != slot.start + 89 + 10 * i:
                continue
            first = int(self.p[n - 5, slot.beam])
            second = int(self.p[n, slot.beam])
            slot.bits[i] = 1 if first > second else 0
            slot.low[i] = 1 if abs(first - second) < ((slot.level * self.config.conf) >> 8) else 0
            slot.count += 1
            if slot.count == 1:
                slot.opened = True
                self.event(n, 0, slot)
                if slot.overlap_pending:
                    slot.overlap_pending = False
                    self.event(n, 1, slot)
            if slot.count == 5:
                slot.length = 112 if slot.bits[0] else 56
            if slot.length and slot.count == slot.length:
                self.event(n, 2, slot)
                self.slots[slot.index] = None

    def detect(self, n, beam):
        config = self.config
        p = self.p
        s = n - 49
        if s < 0:
            return
        pulses = [int(p[n - k, beam]) for k in PULSE_TAPS]
        quiets = [int(p[n - k, beam]) for k in QUIET_TAPS]
        level = sum(pulses) >> 2
        floor = max(self.floor[beam], ((config.noise >> 8) & 0xFF) << 4)
        if not config.detect_enable:
            return
        if (level << 8) <= floor * config.thresh:
            return
        if any(2 * value < level for value in pulses):
            return

        # find the strongest reply on any beam whose span covers s
        active = [slot for slot in self.slots if slot and slot.covers(s)]
        stronger = max(active, key=lambda slot: slot.level) if active else None

        # leave out the quiet taps that touch the stronger reply
        for value, chip in zip(quiets, QUIET_CHIPS):
            if stronger is not None and stronger.touches(s + 5 * chip):
                continue
            if 2 * value >= level:
                return

        # mark every covering reply that this one exceeds by the margin
        for slot in active:
            if level > ((slot.level * config.retrig) >> 4) and not slot.overlapped:
                slot.overlapped = True
                if slot.opened:
                    self.event(n, 1, slot)
                else:
                    slot.overlap_pending = True

        # merge with a slot of the same reply
        for slot in self.slots:
            if slot and slot.count == 0 and abs(s - slot.start) <= 2:
                if level > slot.level:
                    slot.beam = beam
                    slot.start = s
                    slot.level = level
                return

        if stronger is None:
            self.open_slot(beam, s, level, False)
            return
        if level > ((stronger.level * config.retrig) >> 4):
            self.open_slot(beam, s, level, False)
            return

        # accept a reply under the stronger one when one pulse is its own
        if any(not stronger.touches(s + 5 * chip) for chip in PULSE_CHIPS):
            self.open_slot(beam, s, level, True)

    def step(self, n):
        # Update the floors, then slice, then test the beams in order
        k = self.config.noise & 0xF
        for beam in range(4):
            value = int(self.p[n, beam]) << 4
            self.floor[beam] = (self.floor[beam] + ((value - self.floor[beam]) >> k)) & 0xFFFF
        self.slice(n)
        for beam in range(4):
            self.detect(n, beam)


def run_partitions(real, imag, config, writes=()):
    p = pulse_sums(magnitude(real, imag))
    partitions = [Partition(q, config, p[:, 4 * q:4 * q + 4]) for q in range(4)]
    for n in range(real.shape[0]):
        for vector, address, data in writes:
            if vector == n:
                config.write(address, data)
        for partition in partitions:
            partition.step(n)
    events = []
    for partition in partitions:
        events += partition.events
    events.sort(key=lambda e: (e[0], e[1]))
    return partitions, events


# Top

def syndromes(length):
    table = []
    for i in range(length):
        bits = [0] * length
        bits[i] = 1
        table.append(remainder(bits))
    return table


SYNDROMES = {56: syndromes(56), 112: syndromes(112)}


def check_and_repair(bits, low, enable):
    # Return the delivered bits, the inverted positions and the parity result
    bits = list(bits)
    syndrome = remainder(bits)
    if syndrome == 0:
        return bits, [], True
    candidates = [i for i in range(len(bits)) if low[i]]
    if not enable or len(candidates) > 16:
        return bits, [], False
    table = SYNDROMES[len(bits)]
    for i in candidates:
        if syndrome ^ table[i] == 0:
            bits[i] ^= 1
            return bits, [i], True
    for x, i in enumerate(candidates):
        for j in candidates[x + 1:]:
            if syndrome ^ table[i] ^ table[j] == 0:
                bits[i] ^= 1
                bits[j] ^= 1
                return bits, [i, j], True
    return bits, [], False


def pulse_mask(start, bits, length):
    # Return the samples of a reply that hold a pulse, as a boolean array
    chips = np.zeros(16 + 2 * length, dtype=bool)
    chips[list(PULSE_CHIPS)] = True
    for i in range(length):
        chips[16 + 2 * i + (0 if bits[i] else 1)] = True
    return np.repeat(chips, 5)


class Entry:
    def __init__(self, number, start, beam, level, partition):
        self.number = number
        self.start = start
        self.beam = beam
        self.level = level
        self.best = partition
        self.opened = {partition}
        self.closed = set()
        self.bits = [0] * 112
        self.low = [0] * 112
        self.long = True
        self.count = 0
        self.under = False
        self.overlapped = False
        self.finished = False
        self.finish_order = None
        self.parity_ok = False
        self.passes = []
        self.decided = False

    def length(self):
        if self.count >= 5 or self.finished:
            return 112 if self.long else 56
        return 112

    def span(self):
        return self.start, self.start + 80 + 10 * self.length()

    def candidate(self):
        # An under reply whose own bits pass is queued at its finish
        if self.decided or (self.finished and self.under and self.parity_ok):
            return False
        return self.overlapped or self.under or (self.finished and not self.parity_ok)


class Top:
    def __init__(self, config, real, imag):
        self.config = config
        self.real = real.astype(np.int32).copy()
        self.imag = imag.astype(np.int32).copy()
        self.entries = []
        self.live = []
        self.numbers = 0
        self.finishes = 0
        self.done_pairs = set()
        self.busy_until = -1
        self.running = None
        self.passes = []
        self.pass_skips = 0
        self.table_full = False
        self.messages = []
        self.signature_dumps = []
        self.ring_violations = 0
        self.lost_opens = 0
        self.owners = {}

    # scheduler

    def find(self, start):
        for entry in self.live:
            if abs(entry.start - start) <= 2:
                return entry
        return None

    def on_event(self, event):
        n, partition, kind, slot, start, beam, level, under, overlapped, long, count, bits, low = event
        if kind == 0:
            entry = self.find(start)
            if entry is None:
                if len(self.live) >= 16:
                    self.table_full = True
                    self.lost_opens += 1
                    return
                self.numbers += 1
                entry = Entry(self.numbers, start, 4 * partition + beam, level, partition)
                self.entries.append(entry)
                self.live.append(entry)
                self.owners[(partition, slot)] = entry
                return
            self.owners[(partition, slot)] = entry
            entry.opened.add(partition)
            if level > entry.level:
                entry.level = level
                entry.beam = 4 * partition + beam
                entry.start = start
                entry.best = partition
            return
        entry = self.owners.get((partition, slot))
        if entry is None:
            return
        if partition == entry.best:
            entry.bits = list(bits)
            entry.low = list(low)
            entry.under = bool(under)
            entry.overlapped = bool(overlapped)
            entry.long = bool(long)
            entry.count = count
        if kind == 2:
            del self.owners[(partition, slot)]
            entry.closed.add(partition)
            if entry.closed == entry.opened:
                self.finish(entry)

    def finish(self, entry):
        entry.finished = True
        self.finishes += 1
        entry.finish_order = self.finishes
        length = entry.length()
        bits, fixed, ok = check_and_repair(entry.bits[:length], entry.low[:length], self.config.repair_enable)
        entry.parity_ok = ok
        entry.repaired_bits = bits
        entry.fixed = fixed

    def overlaps(self, a, b):
        a0, a1 = a.span()
        b0, b1 = b.span()
        return a0 < b1 and b0 < a1

    def dispatch(self, now):
        if not self.config.pass_enable or self.running is not None:
            return
        for a in sorted([e for e in self.live if e.finished and e.parity_ok], key=lambda e: e.finish_order):
            choices = [b for b in self.live if b is not a and b.level < a.level and self.overlaps(a, b)
                       and b.candidate() and (a.number, b.number) not in self.done_pairs]
            if not choices:
                continue
            b = max(choices, key=lambda e: e.level)
            self.done_pairs.add((a.number, b.number))
            first = a.start - 80 if b.start < a.start else a.start
            if first + RING - now < DISPATCH_MARGIN:
                self.pass_skips += 1
                self.passes.append({"a": a.number, "b": b.number, "skipped": True, "dispatch": now,
                                    "a_start": a.start, "b_start": b.start})
                continue
            record = self.collision_pass(a, b, now)
            self.running = record
            self.busy_until = now + (record["cycles"] + 10) // 11
            return

    def held(self, entry):
        if not entry.candidate() or (entry.under and entry.parity_ok):
            return False
        for a in self.live:
            if a is entry or a.level <= entry.level or not self.overlaps(a, entry):
                continue
            if not a.finished:
                return True
            if a.parity_ok and self.config.pass_enable and (a.number, entry.number) not in self.done_pairs:
                return True
            if self.running is not None and self.running["a"] == a.number and self.running["b"] == entry.number:
                return True
        return False

    def decide(self, now):
        for entry in list(self.live):
            if not entry.finished or entry.decided or self.held(entry):
                continue
            entry.decided = True
            length = entry.length()
            bits = list(entry.bits[:length])
            low = list(entry.low[:length])
            if entry.passes and not (entry.under and entry.parity_ok):
                for record in entry.passes:
                    for i, (bit, flag) in record.items():
                        if i < length:
                            bits[i] = bit
                            low[i] = flag
                bits, fixed, ok = check_and_repair(bits, low, self.config.repair_enable)
            else:
                bits, fixed, ok = entry.repaired_bits, entry.fixed, entry.parity_ok

            # drop an under reply that neither its own bits nor a pass confirm
            if entry.under and not ok:
                continue
            if ok or self.config.keep_failed:
                self.messages.append(self.message(entry, bits, low, fixed, ok, now))
        self.retire()

    def retire(self):
        # Free decided entries that no later pass or message can need. While passes are off no
        # pass needs one, so a stronger reply freed then is never paired again.
        keep = []
        for entry in self.live:
            if entry.decided:
                needed = entry.parity_ok and self.config.pass_enable and any(
                    other is not entry and not other.decided and other.level < entry.level
                    and self.overlaps(entry, other) and (entry.number, other.number) not in self.done_pairs
                    for other in self.live)
                if not needed and entry not in self.owners.values():
                    continue
            keep.append(entry)
        self.live = keep

    def message(self, entry, bits, low, fixed, ok, now):
        length = len(bits)
        word0 = (entry.start & 0xFFFFFFFF) << 32
        word0 |= entry.beam << 28
        word0 |= min(sum(low), 127) << 21
        word0 |= len(fixed) << 19
        word0 |= int(ok) << 18
        word0 |= int(length == 112) << 17
        word0 |= int(bool(entry.passes)) << 16
        word0 |= int(entry.under) << 15
        word0 |= int(entry.overlapped) << 14
        word0 |= entry.level & 0x3FF
        value = 0
        for i, bit in enumerate(bits):
            value |= int(bit) << (111 - i)
        word1 = (value >> 48) & 0xFFFFFFFFFFFFFFFF
        word2 = (value & 0xFFFFFFFFFFFF) << 16
        return {"words": (word0, word1, word2), "vector": now, "entry": entry.number}

    # collision pass

    def collision_pass(self, a, b, now):
        length_a = a.length()
        window = 80 + 10 * length_a
        t_a = a.start
        mask_a = pulse_mask(t_a, a.repaired_bits, length_a)
        real = self.real
        imag = self.imag
        lead = b.start < t_a
        usable = lead or b.start + 79 <= t_a + window - 1

        # estimate B's signature over the lead-in
        weight = np.zeros((BEAMS, 2), dtype=np.int64)
        length_b = b.length()
        mask_b = pulse_mask(b.start, b.bits, length_b)
        if lead:
            total = np.zeros((BEAMS, 2), dtype=np.int64)
            count = 0
            for t in range(t_a - 80, t_a):
                offset = t - b.start
                if 0 <= offset < len(mask_b) and mask_b[offset]:
                    total[:, 0] += real[t]
                    total[:, 1] += imag[t]
                    count += 1
            if count:
                weight = total >> int(np.floor(np.log2(count)))
            else:
                usable = False

        # estimate A per segment and beam
        segments = window // SEGMENT
        store = np.zeros((segments, BEAMS, 2), dtype=np.int64)
        for k in range(segments):
            samples = [t_a + i for i in range(k * SEGMENT, (k + 1) * SEGMENT) if mask_a[i]]
            reciprocal = RECIPROCAL[len(samples)]
            total_i = real[samples].sum(axis=0).astype(np.int64)
            total_q = imag[samples].sum(axis=0).astype(np.int64)
            store[k, :, 0] = (total_i * reciprocal + 32768) >> 16
            store[k, :, 1] = (total_q * reciprocal + 32768) >> 16

        # subtract A and write the residual back
        for i in range(window):
            if mask_a[i]:
                t = t_a + i
                k = i // SEGMENT
                real[t] = np.clip(real[t] - store[k, :, 0], -128, 127)
                imag[t] = np.clip(imag[t] - store[k, :, 1], -128, 127)

        # estimate B's signature over its preamble in the residual
        if usable and not lead:
            samples = [b.start + 5 * chip + j for chip in PULSE_CHIPS for j in range(5)]
            weight = np.zeros((BEAMS, 2), dtype=np.int64)
            weight[:, 0] = real[samples].sum(axis=0) >> 4
            weight[:, 1] = imag[samples].sum(axis=0) >> 4

        # combine the beams and slice B again
        decoded = {}
        for i in range(length_b if usable else 0):
            first = b.start + 80 + 10 * i
            if first < t_a or first + 9 > t_a + window - 1:
                continue
            sums = []
            for chip in (first, first + 5):
                h_i = real[chip:chip + 5].sum(axis=0).astype(np.int64)
                h_q = imag[chip:chip + 5].sum(axis=0).astype(np.int64)
                c_re = int((weight[:, 0] * h_i + weight[:, 1] * h_q).sum())
                c_im = int((weight[:, 0] * h_q - weight[:, 1] * h_i).sum())
                sums.append(chip_magnitude(c_re, c_im))
            bit = 1 if sums[0] > sums[1] else 0
            flag = 1 if abs(sums[0] - sums[1]) < (((sums[0] + sums[1]) * self.config.pass_conf) >> 8) else 0
            decoded[i] = (bit, flag)
        b.passes.append(decoded)

        cycles, reads, late = pass_cycles(t_a, window, mask_a, lead, now)
        self.ring_violations += late
        self.signature_dumps.append((a.number, store.copy()))
        return {"a": a.number, "b": b.number, "skipped": False, "dispatch": now, "cycles": cycles,
                "reads": reads, "lead": lead, "a_start": t_a, "b_start": b.start, "late": late,
                "store": store.copy(), "window": window, "decoded": len(decoded)}

    def run(self, events, length, writes=()):
        index = 0
        for n in range(length + 4000):
            # Apply this vector's register writes, then evaluate the rules again
            for vector, address, data in writes:
                if vector == n:
                    self.config.write(address, data)
                    self.dispatch(n)
                    self.decide(n)
            if self.running is not None and n >= self.busy_until:
                self.passes.append(self.running)
                self.running = None
                self.decide(n)
                self.dispatch(n)
            while index < len(events) and events[index][0] == n:
                self.on_event(events[index])
                index += 1
                self.dispatch(n + 1)
                self.decide(n + 1)
            if index >= len(events) and self.running is None and n > length:
                break
        self.decide(length + 4000)


def pass_cycles(t_a, window, mask_a, lead, now, latency=7, compute=2):
    # Count the cycles of one pass on the shared read port, cycle by cycle
    lead_reads = list(range(t_a - 80, t_a)) if lead else []
    estimate_reads = [t_a + i for i in range(window) if mask_a[i]]
    subtract_reads = [t_a + i for i in range(window)]
    segments = window // SEGMENT
    estimate_done = [None] * segments
    writes = []
    cycle = 0
    phase = 5
    vector = now
    late = 0
    last_write = 0
    reads = 0
    turn = 0
    estimate_index = 0
    subtract_index = 0
    lead_index = 0
    while True:
        cycle += 1
        reserved = None
        if cycle % 11 == phase:
            reserved = vector % 3
            vector += 1
        written = None
        if writes and writes[0][0] <= cycle and writes[0][1] % 3 != reserved:
            ready, sample = writes.pop(0)
            written = sample % 3
            last_write = cycle
            if sample + RING <= vector:
                late += 1
        choice = None
        if lead_index < len(lead_reads):
            choice = ("lead", lead_reads[lead_index])
        else:
            can_estimate = estimate_index < len(estimate_reads)
            can_subtract = False
            if subtract_index < len(subtract_reads):
                k = (subtract_reads[subtract_index] - t_a) // SEGMENT
                ahead = min(k + 2, segments - 1)
                ready = estimate_done[ahead]
                can_subtract = ready is not None and cycle >= ready + latency + compute
            if can_estimate and (not can_subtract or turn == 0):
                choice = ("estimate", estimate_reads[estimate_index])
            elif can_subtract:
                choice = ("subtract", subtract_reads[subtract_index])
        if choice is not None and choice[1] % 3 != reserved and choice[1] % 3 != written:
            kind, sample = choice
            reads += 1
            if sample + RING <= vector:
                late += 1
            if kind == "lead":
                lead_index += 1
            elif kind == "estimate":
                estimate_index += 1
                k = (sample - t_a) // SEGMENT
                if estimate_index == len(estimate_reads) or (estimate_reads[estimate_index] - t_a) // SEGMENT != k:
                    estimate_done[k] = cycle
                turn = 1
            else:
                subtract_index += 1
                if mask_a[sample - t_a]:
                    writes.append((cycle + latency + compute, sample))
                turn = 0
        if (lead_index >= len(lead_reads) and estimate_index >= len(estimate_reads)
                and subtract_index >= len(subtract_reads) and not writes):
            break
    return max(cycle, last_write) + latency + 10, reads, late


def run_model(path, config, writes=()):
    # Give the top its own copy of the registers, since the partitions run first over every vector
    real, imag = read_vectors(path)
    top_config = copy.copy(config)
    partitions, events = run_partitions(real, imag, config, writes)
    top = Top(top_config, real, imag)
    top.run(events, real.shape[0], writes)
    return top, partitions


def main():
    parser = argparse.ArgumentParser(description="Biya-ADSB reference model")
    parser.add_argument("vectors")
    parser.add_argument("--write", action="append", default=[], metavar="ADDRESS=DATA",
                        help="register write before the first vector, in hexadecimal")
    parser.add_argument("--write-at", action="append", default=[], metavar="VECTOR:ADDRESS=DATA",
                        help="register write at a vector, with the address and data in hexadecimal")
    parser.add_argument("--slots", type=int, default=6)
    arguments = parser.parse_args()
    config = Config()
    config.slots = arguments.slots
    for item in arguments.write:
        address, data = item.split("=")
        config.write(int(address, 16), int(data, 16))
    writes = []
    for item in arguments.write_at:
        vector, rest = item.split(":")
        address, data = rest.split("=")
        writes.append((int(vector), int(address, 16), int(data, 16)))
    top, partitions = run_model(arguments.vectors, config, writes)
    for message in top.messages:
        print("%016x %016x %016x" % message["words"])
    done = [p for p in top.passes if not p["skipped"]]
    print("// passes %d, skipped %d, longest %d cycles, slot_full %s, table_full %d" % (
        len(done), top.pass_skips, max([p["cycles"] for p in done], default=0),
        "".join(str(int(p.slot_full)) for p in partitions), int(top.table_full)), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
