# Scheduler and event path, cycle by cycle

POLYNOMIAL = 0x1FFF409

# Downlink formats by the content of their last 24 bits
ADDRESS_FORMATS = (0, 4, 5, 16, 20, 21) + tuple(range(24, 32))
CODE_FORMAT = 11
CONFIRM_FORMATS = (11, 17, 18)
ADDRESSES = 32

# Start offsets of one to five whole bits, within two samples, at which a reply slices another's bits
ALIGNED_OFFSETS = {10 * k + d for k in range(1, 6) for d in range(-2, 3)}

# Bits of a reply compared with its partner's, which lie within 56 bits for every shift, and the
# number of them that must be high-confidence in both. At most a quarter of those may differ, since
# two slots 2 samples apart on different beams slice a few chips differently.
COMPARED_FIRST = 8
COMPARED_END = 48
COMPARED_SURE = 16

# Bits at each end of a reply on which a copy one to five bits away reads empty chips
END_BITS = 5

SOURCE_ZERO = 0
SOURCE_CODE = 1
SOURCE_ADDRESS = 2

KIND_OPEN = 0
KIND_OVERLAP = 1
KIND_FINISH = 2


def remainder(bits):
    register = 0
    for bit in bits:
        register = (register << 1) | int(bit)
        if register & (1 << 24):
            register ^= POLYNOMIAL
    return register


def syndrome(position, length):
    bits = [0] * length
    bits[position] = 1
    return remainder(bits)


def repair_search(value, positions, length, passes=lambda remainder: remainder == 0):
    # Return the cycles for which the search is busy, and the inverted positions, two cycles a candidate
    cycles = 0
    for position in positions:
        cycles += 2
        if passes(value ^ syndrome(position, length)):
            return cycles, [position]
    for x in range(len(positions) - 1):
        cycles += 2
        target = value ^ syndrome(positions[x], length)
        for position in positions[x + 1:]:
            cycles += 2
            if passes(target ^ syndrome(position, length)):
                return cycles, [positions[x], position]
    return cycles, None


def downlink_format(bits):
    return int("".join(str(int(bit)) for bit in bits[:5]), 2)


def field(bits, first, count):
    return int("".join(str(int(bit)) for bit in bits[first:first + count]), 2)


class AddressTable:
    """Confirmed addresses, the most recent first."""

    def __init__(self, size=ADDRESSES):
        self.size = size
        self.entries = []

    def confirm(self, address):
        if address in self.entries:
            self.entries.remove(address)
        self.entries.insert(0, address)
        del self.entries[self.size:]

    def __contains__(self, address):
        return address in self.entries


# Partition event output and the hub's merge

class Packet:
    def __init__(self, quad, kind, slot, payload):
        self.quad = quad
        self.kind = kind
        self.slot = slot
        self.payload = payload


class QuadOutput:
    """One partition's event output: one packet at a time, a word every second cycle at best."""

    def __init__(self, quad):
        self.quad = quad
        self.pending = {}
        self.packet = None
        self.header_due = False
        self.word = 0
        self.valid = False
        self.last = False
        self.ready_q = False

    def post(self, slot, kind, payload):
        self.pending.setdefault(slot, {})[kind] = payload

    def grant(self):
        # Lowest slot with an event to send, open before overlapped before finish
        for slot in sorted(self.pending):
            kinds = self.pending[slot]
            if not kinds:
                continue
            if KIND_OPEN in kinds:
                return slot, KIND_OPEN
            if KIND_OVERLAP in kinds:
                return slot, KIND_OVERLAP
            return slot, KIND_FINISH
        return None

    def step(self):
        # Advance one cycle, after the merge has seen this cycle's word, and return the slot
        # whose finish packet has left in this cycle
        if self.packet is None:
            chosen = self.grant()
            if chosen is not None:
                slot, kind = chosen
                payload = self.pending[slot].pop(kind)
                self.packet = Packet(self.quad, kind, slot, payload)
                self.header_due = True
            return None
        if self.header_due:
            self.header_due = False
            self.word = 0
            self.valid = True
            self.last = self.packet.kind == KIND_OPEN
            return None
        if self.valid:
            self.valid = False
        elif not self.ready_q:
            self.valid = True
        elif self.last:
            released = self.packet.slot if self.packet.kind == KIND_FINISH else None
            self.packet = None
            return released
        else:
            self.word += 1
            self.valid = True
            self.last = self.word == 4


class EventMerge:
    """The hub's merge: a word held per partition, packets passed whole in round-robin order."""

    def __init__(self, outputs):
        self.outputs = outputs
        self.held = [None] * 4
        self.ready = [False] * 4
        self.locked = False
        self.current = 0
        self.pointer = 0
        self.valid = False
        self.word = None

    def step(self, event_ready, words):
        # Take this cycle's words as the partitions presented them, before they stepped
        accept = [valid and self.ready[i] for i, (valid, word) in enumerate(words)]
        output_free = not self.valid or event_ready
        if self.locked:
            select = self.current
        else:
            select = next((x % 4 for x in range(self.pointer, self.pointer + 4) if self.held[x % 4] is not None),
                          (self.pointer + 3) % 4)
        take = output_free and self.held[select] is not None
        taken_word = self.held[select] if take else None
        if take:
            self.held[select] = None
        for i, (valid, word) in enumerate(words):
            if accept[i]:
                self.held[i] = word
        for i, q in enumerate(self.outputs):
            q.ready_q = self.ready[i]
        self.ready = [word is None for word in self.held]
        if take:
            self.valid = True
            self.word = taken_word
            packet, word, last = taken_word
            if last:
                self.locked = False
                self.pointer = (select + 1) % 4
            else:
                self.locked = True
                self.current = select
        elif event_ready:
            self.valid = False


# Reply table

class Record:
    def __init__(self):
        self.busy = False
        self.start = 0
        self.level = 0
        self.beam = 0
        self.opened = 0
        self.finished = 0
        self.long = False
        self.count = 0
        self.under = False
        self.overlapped = False
        self.pok = False
        self.msg_done = False
        self.b_passed = False
        self.range_lo = 127
        self.range_hi = 0
        self.has_bits = False
        self.paired = 0
        self.partner = None
        self.shifted = False
        self.shadowed = False

    def copy(self):
        other = Record()
        other.__dict__.update(self.__dict__)
        return other

    def fin(self):
        return self.opened == self.finished

    def effective_long(self):
        return self.long or self.count < 5

    def pass_long(self):
        # A slot under a stronger reply or overlapped early slices 112 bits whatever its bit 0 reads
        return self.long or self.under or self.count < 5 or self.count > 56


class Scheduler:
    """The scheduler's sequence, one state a cycle, as the specification's scheduler table gives it."""

    def __init__(self, config, engine, on_pass, on_message):
        self.config = config
        self.engine = engine
        self.on_pass = on_pass
        self.on_message = on_message
        self.table = [Record() for _ in range(16)]
        self.addresses = AddressTable()
        self.store_bits = [[0] * 112 for _ in range(16)]
        self.store_conf = [[0] * 112 for _ in range(16)]
        self.state = "idle"
        self.counter = 0
        self.purpose = "sweep"
        self.event_ready = False
        self.drain_to_end = False
        self.header = None
        self.work_index = 0
        self.work = Record()
        self.read_index = 0
        self.match = None
        self.free = None
        self.aligned_max = 0
        self.aligned_best = None
        self.aligned_mask = 0
        self.align_source = 0
        self.copy_pending = None
        self.pair = None
        self.partner_waits = False
        self.best = None
        self.best_lead = False
        self.stronger_active = False
        self.weaker_pending = False
        self.dispatch_request = False
        self.tried = 0
        self.offer_crossed = False
        self.crossed_seen = False
        self.offer_further = False
        self.further_seen = False
        self.served = False
        self.sweep_pointer = 0
        self.sweep_turn = False
        self.scan_urgent = False
        self.scan_follow = False
        self.follow = None
        self.final_check = False
        self.want_message = False
        self.apply_repair = False
        self.pass_running = False
        self.merge_pending = False
        self.pass_b_entry = 0
        self.pass_busy = False
        self.pass_busy_until = None
        self.pass_done_cycle = None
        self.result = None
        self.table_full = False
        self.header_last = False
        self.check = None
        self.word_index = 0
        self.load_step = 0

    # helpers

    def bit(self, index):
        return 1 << index

    def b_busy(self, index):
        return self.pass_running and self.pass_b_entry == index

    def overlaps(self, work, other):
        offset = other.start - work.start
        return (offset <= (1199 if work.effective_long() else 639)
                and offset >= -(1199 if other.effective_long() else 639))

    def engine_free(self):
        return not self.pass_busy and not self.pass_running and not self.merge_pending

    def parity(self):
        # Check the working entry's stored bits by the rule of their format, then search for a repair
        length = 112 if self.work.long else 56
        bits = self.store_bits[self.work_index][:length]
        conf = self.store_conf[self.work_index][:length]
        value = remainder(bits)
        kind = downlink_format(bits)
        if kind in ADDRESS_FORMATS:
            def passes(rest):
                return rest == 0 or rest in self.addresses
        elif kind == CODE_FORMAT:
            def passes(rest):
                return rest < 128
        else:
            def passes(rest):
                return rest == 0
        low = [i for i in range(length) if conf[i]]
        good = passes(value)
        flips = []
        rest = value
        cycles = 0

        # Look an address format's remainder up in the table first, even with repair off
        if value != 0 and kind in ADDRESS_FORMATS:
            cycles = 2
        if not good and self.config.repair_enable and 0 < len(low) <= 16:
            search, found = repair_search(value, low, length, passes)
            cycles += search
            if found is not None:
                good = True
                flips = found
                for position in found:
                    rest ^= syndrome(position, length)
        source = SOURCE_ZERO
        if good and rest != 0:
            source = SOURCE_ADDRESS if kind in ADDRESS_FORMATS else SOURCE_CODE
        return {"good": good, "flips": flips, "rest": rest, "low": sum(conf), "cycles": cycles, "source": source,
                "confirms": good and kind in CONFIRM_FORMATS}

    # one cycle

    def step(self, cycle, merge, vector_index):
        event_valid = merge.valid
        event_take = event_valid and self.event_ready
        done = self.pass_done_cycle == cycle
        if self.pass_busy_until is not None and cycle >= self.pass_busy_until:
            self.pass_busy = False
            self.pass_busy_until = None

        state = self.state
        work = self.work
        config = self.config

        if state == "idle":
            if event_take:
                self.event_ready = False
                self.header = merge.word[0]
                self.header_last = merge.word[2]
                self.state = "header"
                self.dispatch_request = True
                self.tried = 0
                self.offer_crossed = False
                self.crossed_seen = False
                self.offer_further = False
                self.further_seen = False
            elif self.merge_pending:
                self.read_index = self.pass_b_entry
                self.purpose = "merge"
                self.state = "read"
            elif self.dispatch_request and self.engine_free() and config.pass_enable:
                self.state = "pick"
                self.counter = 0
            elif event_valid and not self.sweep_turn:
                self.event_ready = True
            else:
                self.purpose = "sweep"
                self.sweep_turn = False
                self.state = "read"
                self.scan_urgent = False
                self.scan_follow = False
                if self.follow is not None:
                    self.read_index = self.follow
                    self.scan_follow = True
                    self.follow = None
                else:
                    self.read_index = self.sweep_pointer

        elif state == "header":
            self.sweep_turn = True
            self.drain_to_end = False
            self.state = "find"
            self.counter = 0

        elif state == "find":
            # Look for the entry of this reply and for a free one, 18 cycles
            self.counter += 1
            if self.counter == 18:
                header = self.header
                self.match = None
                self.free = None
                self.aligned_max = 0
                self.aligned_best = None
                self.aligned_mask = 0
                quad_bit = self.bit(header.quad)
                for index, record in enumerate(self.table):
                    offset = record.start - header.payload["start"]
                    near = -2 <= offset <= 2
                    quad_open = (record.opened & ~record.finished & quad_bit) != 0
                    if (self.match is None and record.busy and not record.fin() and near
                            and (header.kind == KIND_OPEN or quad_open)):
                        self.match = index
                    if self.free is None and not record.busy:
                        self.free = index
                    if (record.busy and header.kind == KIND_OPEN and record.beam // 4 == header.quad
                            and abs(offset) in ALIGNED_OFFSETS):
                        if record.level > self.aligned_max:
                            self.aligned_max = record.level
                            self.aligned_best = index
                        self.aligned_mask |= self.bit(index)
                self.state = "find_end"

        elif state == "find_end":
            header = self.header
            payload = header.payload
            if self.match is not None:
                self.align_source = self.match
                self.read_index = self.match
                self.purpose = "update"
                self.state = "read"
            elif header.kind != KIND_OPEN:
                self.state = "idle" if self.header_last else "drain"
            elif self.free is not None:
                self.work_index = self.free
                work = Record()
                work.busy = True
                work.start = payload["start"]
                work.level = payload["level"]
                work.beam = 4 * header.quad + payload["beam"]
                work.opened = self.bit(header.quad)
                work.long = payload["long"]
                work.count = payload["count"]
                work.partner = self.aligned_best
                work.shadowed = self.aligned_max > payload["level"]
                self.align_source = self.free
                self.work = work
                self.state = "write"
            else:
                self.table_full = True
                self.aligned_mask = 0
                self.state = "idle"

        elif state == "read":
            self.work_index = self.read_index
            self.work = self.table[self.read_index].copy()
            self.best = None
            self.stronger_active = False
            self.weaker_pending = False
            self.served = False
            self.counter = 0
            if self.purpose == "merge":
                self.state = "merge"
            elif self.purpose == "align":
                if self.copy_pending is not None:
                    self.work.shifted = True
                    self.copy_pending = None
                else:
                    if self.work.partner is None:
                        self.work.partner = self.align_source
                    self.aligned_mask &= ~self.bit(self.read_index)
                self.state = "write"
            elif self.purpose == "update":
                self.state = "update"
            else:
                self.state = "scan_gate"

        elif state == "pick":
            # Take the untried finished stronger reply that ends first, 18 cycles
            self.counter += 1
            if self.counter == 18:
                pick = None
                pick_end = None
                for index, record in enumerate(self.table):
                    if record.busy and record.fin() and record.pok and not (self.tried >> index) & 1:
                        end = record.start + (1200 if record.long else 640)
                        if pick is None or end < pick_end:
                            pick, pick_end = index, end
                self.purpose = "sweep"
                self.scan_urgent = True
                self.scan_follow = False
                if pick is not None:
                    self.read_index = pick
                    self.tried |= self.bit(pick)
                    self.state = "read"
                elif self.further_seen and not self.offer_further:
                    # Offer the further direct pairs once every A has been offered its first
                    self.offer_further = True
                    self.further_seen = False
                    self.tried = 0
                    self.scan_urgent = False
                    self.state = "idle"
                elif self.crossed_seen and not self.offer_crossed:
                    # Offer the crossed pairs once no direct pair is left
                    self.offer_crossed = True
                    self.offer_further = True
                    self.crossed_seen = False
                    self.tried = 0
                    self.scan_urgent = False
                    self.state = "idle"
                else:
                    self.dispatch_request = False
                    self.scan_urgent = False
                    self.state = "idle"

        elif state == "scan_gate":
            if work.busy and work.fin():
                self.state = "scan"
                self.counter = 0
            else:
                if not (self.scan_urgent or self.scan_follow):
                    self.sweep_pointer = (self.sweep_pointer + 1) % 16
                self.state = "idle"

        elif state == "scan":
            # Find the strongest weaker target and any stronger reply still to come, 18 cycles
            self.counter += 1
            if self.counter == 18:
                best_rank = None
                for index, record in enumerate(self.table):
                    if not record.busy or index == self.work_index or not self.overlaps(work, record):
                        continue
                    paired = (record.paired >> self.work_index) & 1
                    if paired:
                        self.served = True

                    # Take a marked B only when its partition opened A, where the reply that marked it holds a
                    # slot. A crossed pair, whose A is strongest in another partition, waits for the direct pairs
                    # and lapses once a pass has reached B.
                    marked = record.overlapped or record.under
                    apart = marked and not (work.opened >> (record.beam // 4)) & 1
                    crossed = marked and work.beam // 4 != record.beam // 4
                    if crossed and record.b_passed:
                        apart = True
                    if record.level < work.level and not paired and not record.msg_done and not apart:
                        self.weaker_pending = True
                        if ((marked or (record.fin() and not record.pok)) and not self.b_busy(index)):
                            if crossed and not self.offer_crossed and self.scan_urgent:
                                self.crossed_seen = True
                            # Take a B with a lead-in first, since its pass has the earlier deadline, and
                            # of those the one that began first, since a false start on its bits begins later
                            lead = record.start < work.start
                            rank = (1, work.start - record.start) if lead else (0, record.level)
                            if crossed == self.offer_crossed and (self.best is None or rank > best_rank):
                                self.best = index
                                best_rank = rank
                                self.best_lead = lead
                    if record.level > work.level and (not record.fin() or (
                            record.pok and config.pass_enable and not (work.paired >> index) & 1)):
                        self.stronger_active = True
                self.partner_waits = self.partner_pending(work)
                self.state = "scan_act"

        elif state == "scan_act":
            if not (self.scan_urgent or self.scan_follow):
                self.sweep_pointer = (self.sweep_pointer + 1) % 16
            self.final_check = True
            can_serve = work.fin() and work.pok and config.pass_enable
            waits = self.stronger_active and (work.overlapped or work.under or not work.pok)

            # Hold a reply until its partner has finished and can be compared with it
            if self.partner_waits:
                waits = True

            # Hold a reply marked overlapped until the stronger reply that marked it has an entry
            age = (vector_index - work.start) % 65536
            if work.overlapped and age < (1280 if work.long or work.count > 56 else 720):
                waits = True

            # Hold back an A that has had a pass or a skip until every A has been offered its first pair
            b_busy = self.b_busy(self.work_index)
            further = self.served and not self.offer_further
            if self.scan_urgent and can_serve and self.best is not None and self.engine_free() and further:
                self.further_seen = True
            if self.scan_urgent and can_serve and self.best is not None and self.engine_free() and not further:
                self.state = "skip_test"
            elif not work.msg_done and not b_busy and not waits:
                if work.under and not work.pok and not work.b_passed:
                    work.msg_done = True
                    self.state = "write"
                else:
                    self.state = "check"
                    self.counter = 0
            elif work.msg_done and not b_busy and (
                    not work.pok or not config.pass_enable or (self.best is None and not self.weaker_pending)):
                work.busy = False
                self.state = "unlink"
                self.counter = 0
            else:
                self.state = "idle"

        elif state == "skip_test":
            # Skip a pass whose first samples would be overwritten before they are read
            first = work.start - 80 if self.best_lead else work.start
            if first + 1536 - vector_index < 32:
                self.on_pass(cycle, self.work_index, self.best, None)
                self.state = "skip_pair"
                self.counter = 0
            else:
                self.state = "dispatch_a"
                self.counter = 0

        elif state == "skip_pair":
            # Read B, then record the skipped pair in it, 3 cycles
            self.counter += 1
            if self.counter == 3:
                self.table[self.best].paired |= self.bit(self.work_index)
                self.state = "idle"

        elif state == "dispatch_a":
            # Send A's bits, read B and send its bits, 30 cycles
            self.counter += 1
            if self.counter == 30:
                self.state = "dispatch_end"

        elif state == "dispatch_end":
            b = self.table[self.best]
            b_bits = list(self.store_bits[self.best]) if b.has_bits else [0] * 112
            self.pass_running = True
            self.pass_b_entry = self.best
            timing = self.engine.run(cycle + 1, work.start, work.long, self.store_bits[self.work_index],
                                     b.start, b.pass_long(), b.count, b_bits)
            self.pass_busy = True
            self.pass_busy_until = timing["done"]
            self.pass_done_cycle = timing["done"]
            self.result = self.on_pass(cycle + 1, self.work_index, self.best, timing)
            b.paired |= self.bit(self.work_index)
            b.has_bits = True
            self.state = "idle"

        elif state == "update":
            header = self.header
            payload = header.payload
            self.drain_to_end = True
            self.word_index = 0
            if header.kind == KIND_OPEN:
                work.opened |= self.bit(header.quad)

                # Take the beam and level of a partition that sees no stronger reply whole bits
                # away ahead of one that does, since there the open can be a shifted false start
                shadowed = self.aligned_max > payload["level"]
                if (not shadowed, payload["level"]) > (not work.shadowed, work.level):
                    work.level = payload["level"]
                    work.beam = 4 * header.quad + payload["beam"]
                    work.shadowed = shadowed
                if work.partner is None:
                    work.partner = self.aligned_best
                self.state = "write"
            elif header.quad == work.beam // 4:
                work.count = payload["count"]
                if work.range_lo != 0:
                    work.long = payload["long"]
                work.under = payload["under"]
                work.overlapped = payload["overlapped"]
                work.has_bits = True
                self.state = "load_wait"
            else:
                self.state = "drain"

        elif state == "load_wait":
            self.load_step = 0
            if event_valid:
                self.state = "load"

        elif state == "load":
            # Shift a word in a byte a cycle and take it with its last byte
            last = 5 if self.word_index % 2 else 7
            self.event_ready = self.load_step == last - 1
            if self.load_step == last:
                self.word_index += 1
                self.state = "event_end" if self.word_index == 4 else "load_wait"
                if self.word_index == 4:
                    self.load_body()
            self.load_step += 1

        elif state == "drain":
            if event_take:
                self.event_ready = False
                if merge.word[2]:
                    self.state = "event_end" if self.drain_to_end else "idle"
            else:
                self.event_ready = True

        elif state == "event_end":
            header = self.header
            self.final_check = False
            self.state = "write"
            if header.kind == KIND_FINISH:
                work.finished |= self.bit(header.quad)
                if (work.finished & work.opened) == work.opened:
                    if not work.has_bits:
                        work.msg_done = True
                    else:
                        self.state = "check"
                        self.counter = 0

        elif state == "check":
            # Check parity a bit a cycle, with a cycle per byte to fetch it, 126 cycles
            self.counter += 1
            if self.counter == 126:
                self.check = self.parity()
                self.compare_partner()
                self.state = "repair_start"

        elif state == "repair_start":
            self.state = "repair_wait"
            self.counter = 0

        elif state == "repair_wait":
            # Wait for the repair search, and one cycle more to see it done
            if self.counter >= self.check["cycles"]:
                self.state = "emit_start"
            self.counter += 1

        elif state == "emit_start":
            self.decide_copy()
            if work.shifted:
                self.check = dict(self.check, good=False, flips=[], source=SOURCE_ZERO, confirms=False)
            good = self.check["good"]
            under_or_clean = work.under or (not work.overlapped and not work.b_passed)
            work.pok = good
            if self.final_check:
                self.want_message = good or (config.keep_failed and not work.under)
                self.apply_repair = True
                work.msg_done = True
            else:
                first_message = good and under_or_clean and not self.partner_waits
                self.want_message = first_message
                self.apply_repair = first_message
                work.msg_done = first_message
            self.state = "emit"
            self.counter = 0

        elif state == "emit":
            self.counter += 1
            if self.counter == 14:
                if self.apply_repair:
                    for position in self.check["flips"]:
                        self.store_bits[self.work_index][position] ^= 1
                self.state = "emit_end"

        elif state == "emit_end":
            if self.want_message:
                self.on_message(cycle, self.work_index, work, self.check,
                                list(self.store_bits[self.work_index]), list(self.store_conf[self.work_index]),
                                vector_index)
                if self.check["confirms"]:
                    self.addresses.confirm(field(self.store_bits[self.work_index], 8, 24))
            if not self.final_check:
                self.follow = self.work_index
            self.state = "write"

        elif state == "merge":
            # Take the re-decoded bits, 14 cycles
            self.counter += 1
            if self.counter == 14:
                # Keep the bits of a reply that passed its last check, since the pass can only spoil them
                result = self.result
                if result and not work.pok:
                    first = min(result)
                    last = max(result)
                    if work.range_lo == 127:
                        work.range_lo = first
                    work.range_hi = last
                    for i, (value, flag) in result.items():
                        self.store_bits[self.work_index][i] = value
                        self.store_conf[self.work_index][i] = flag
                    if 0 in result:
                        work.long = result[0][0] == 1
                work.b_passed = True
                self.merge_pending = False
                self.pass_running = False
                self.dispatch_request = True
                self.tried = 0
                self.offer_crossed = False
                self.crossed_seen = False
                self.offer_further = False
                self.further_seen = False
                self.state = "write"

        elif state == "unlink":
            # Clear the freed entry from every pair mask, 17 cycles
            self.counter += 1
            if self.counter == 17:
                for record in self.table:
                    record.paired &= ~self.bit(self.work_index)
                work.paired &= ~self.bit(self.work_index)
                self.counter = 0
                self.state = "clear" if work.has_bits else "write"

        elif state == "clear":
            self.counter += 1
            if self.counter == 14:
                self.store_bits[self.work_index] = [0] * 112
                self.store_conf[self.work_index] = [0] * 112
                work.has_bits = False
                self.state = "write"

        elif state == "write":
            self.table[self.work_index] = work.copy()
            self.state = "idle"
            if self.aligned_mask:
                # Link each reply whole bits from the open event's reply that has no partner yet
                self.read_index = (self.aligned_mask & -self.aligned_mask).bit_length() - 1
                self.purpose = "align"
                self.state = "read"
            elif self.copy_pending is not None:
                # Mark the partner that the check found to be the shifted copy
                self.read_index = self.copy_pending
                self.purpose = "align"
                self.state = "read"

        # Take the engine's done flag into the merge request for the next cycle
        if done:
            self.merge_pending = True
            self.pass_done_cycle = None

    def partner_pending(self, work):
        # A partner that has not finished has no bits to compare yet
        if work.partner is None:
            return False
        other = self.table[work.partner]
        return other.busy and not (other.has_bits and other.fin())

    def compare_partner(self):
        # Compare bits 8 to 47 with the partner's bits shifted by the whole bits between their starts
        work = self.work
        self.pair = None
        self.partner_waits = self.partner_pending(work)
        if work.partner is None or work.shifted or work.b_passed:
            return
        other = self.table[work.partner]
        offset = other.start - work.start
        if not (other.busy and other.has_bits and other.fin() and not other.b_passed and abs(offset) in ALIGNED_OFFSETS):
            return
        shift = (abs(offset) + 2) // 10
        if offset < 0:
            shift = -shift
        own = self.store_bits[self.work_index]
        own_low = self.store_conf[self.work_index]
        theirs = self.store_bits[work.partner]
        their_low = self.store_conf[work.partner]
        sure = [j for j in range(COMPARED_FIRST, COMPARED_END) if not own_low[j] and not their_low[j - shift]]
        differing = sum(1 for j in sure if own[j] != theirs[j - shift])
        if len(sure) < COMPARED_SURE or 4 * differing > len(sure):
            return

        # Decide which entry of the pair is the real reply from where the pair's energy begins and ends
        earlier_real = self.earlier_real(work, own_low, other, their_low, offset)
        if earlier_real is not None:
            work_is_copy = (offset < 0) == earlier_real
        elif work.under != other.under:
            work_is_copy = work.under
        elif work.under or work.level == other.level:
            work_is_copy = offset > 0
        else:
            work_is_copy = work.level < other.level
        self.pair = (work_is_copy, differing)

    def end_copy(self):
        # Return True when the check passes only by inverting bits at one end of the entry, all of
        # them low-confidence from that end on, as a copy's bits on empty chips read
        check = self.check
        if not check["good"]:
            return False
        length = 112 if self.work.long else 56
        low = self.store_conf[self.work_index]
        inverted = list(check["flips"])
        if not inverted and check["source"] == SOURCE_CODE:
            inverted = [length - 1 - j for j in range(7) if (check["rest"] >> j) & 1]
        if not inverted:
            return False
        if max(inverted) < END_BITS:
            return all(low[:max(inverted) + 1])
        if min(inverted) >= length - END_BITS:
            return all(low[min(inverted):length])
        return False

    def decide_copy(self):
        # Take the entry or its partner as the shifted copy once the repair has ended. An entry whose
        # own bits pass is never the copy when a compared position differs, because two slots of one
        # reply slice every bit alike.
        work = self.work
        pair = self.pair
        self.pair = None
        if work.shifted or work.b_passed:
            return
        if self.end_copy():
            work.shifted = True
            return
        if pair is None:
            return
        work_is_copy, differing = pair
        work_sound = self.check["good"]
        partner = self.table[work.partner]

        # A partner that is a copy already leaves only this entry to mark
        if partner.shifted:
            work.shifted = work_is_copy and not work_sound
            return
        if differing:
            if work_sound and partner.pok:
                return
            if work_sound != partner.pok:
                work_is_copy = partner.pok
        if work_is_copy:
            work.shifted = True
        else:
            self.copy_pending = work.partner

    def earlier_real(self, work, own_low, other, their_low, offset):
        # Return True when the earlier entry of the pair is the real reply, False when the later one
        # is, and None without evidence. Both slots read the same chips k bits apart, so only the
        # chips at the two ends of the real reply tell which frame is the real one.
        if offset > 0:
            early, early_low, later, later_low = work, own_low, other, their_low
        else:
            early, early_low, later, later_low = other, their_low, work, own_low
        distance = abs(offset)
        shift = (distance + 2) // 10
        early_ends = not early_low[55] and early_low[56]
        later_ends = not later_low[55] and later_low[56]
        if early.count <= 56 or later.count <= 56:
            if early_ends != later_ends:
                return early_ends
            return None

        # A long pair: a sure bit 111 of the later entry lies on the real reply, and an empty one
        # past it. A later entry two samples short of whole bits can also be the real reply taken
        # two samples early, which leaves its bit 111 low, so that case has no evidence.
        if not early_low[111]:
            if not later_low[111]:
                return False
            if distance % 10 == 8:
                return None
            return True

        # A short pair followed by empty chips: the real one reads a sure bit 55 and an empty bit 56.
        # When both do, the copy's bit 55 took a part of the last chip, which it can only do when
        # it starts less than whole bits after the real reply.
        if all(later_low[56:60]):
            if early_ends != later_ends:
                return early_ends
            if early_ends:
                return distance < 10 * shift
            return None

        # A short pair whose end lies under a stronger reply: there a low-confidence bit shows the
        # weaker reply's own chips against the stronger one's, at the earlier entry's bit k-1 when
        # the earlier one is real, and at the later entry's bit 55 when the later one is
        head = bool(early_low[shift - 1])
        tail = bool(later_low[55])
        if head != tail:
            return head
        return None

    def load_body(self):
        # Take an event's bits and flags, and keep the range that a pass decoded
        payload = self.header.payload
        bits = self.store_bits[self.work_index]
        conf = self.store_conf[self.work_index]
        for i in range(112):
            if self.work.range_lo <= i <= self.work.range_hi:
                continue
            bits[i] = payload["bits"][i] if i < payload["count"] else 0
            conf[i] = payload["low"][i] if i < payload["count"] else 0
