# Pass engine cycle timing

PREAMBLE_PULSES = ((0, 5), (10, 15), (35, 40), (45, 50))


def floor_log2(value):
    return max(value.bit_length() - 1, 0)


class PassEngine:
    """Cycle timing of one collision pass on the window read port.

    reserved(cycle) gives the ring bank that a new vector writes in that cycle, or None. The model
    forms the pass's values from the whole window at once, so only the timing is kept here.
    """

    def __init__(self, reserved, vector_index):
        self.reserved = reserved
        self.vector_index = vector_index

    def run(self, start, a_time, a_long, a_bits, b_time, b_long, b_count, b_bits):
        # Return the cycle in which pass_done is high and the cycle count that the pass reports
        window = 1200 if a_long else 640
        a_count = 112 if a_long else 56
        segments = 30 if a_long else 16
        b_length = 112 if b_long else 56
        difference = max(-1300, min(1300, b_time - a_time))
        lead = b_time < a_time

        # A's pulse samples, one segment after another
        pulses = [False] * window
        for first, last in PREAMBLE_PULSES:
            for i in range(first, last):
                pulses[i] = True
        for bit in range(a_count):
            chip = 16 + 2 * bit + (0 if a_bits[bit] else 1)
            for i in range(5 * chip, 5 * chip + 5):
                pulses[i] = True
        estimate_reads = [i for i in range(window) if pulses[i]]
        estimate_first = set()
        estimate_last = set()
        previous = None
        for index, i in enumerate(estimate_reads):
            if previous is None or i // 40 != previous // 40:
                estimate_first.add(index)
                if index:
                    estimate_last.add(index - 1)
            previous = i
        estimate_last.add(len(estimate_reads) - 1)

        # Setup takes ten steps after pass_start, and the traversals start in the eleventh cycle
        cycle = start + 11
        count = 11

        # estimate traversal
        estimate_index = 0
        estimate_wait = 0

        # subtraction traversal, with B placed by its offset from the sample
        subtract_offset = -80 if lead else 0
        subtract_active = True
        b_position = (-80 - difference) if lead else -difference
        data_position = b_position - 80
        if data_position < 0:
            b_bit, b_phase = 0, 0
        else:
            b_bit, b_phase = data_position // 10, data_position % 10
        b_bit_open = False
        lead_count = 0
        lead_any = False
        weight_shift = 4
        lead_empty = False

        # request register and the tags of the seven-cycle read, then capture and accumulate
        request = None
        stages = [None] * 8
        delayed = False
        skid_bank = 0
        launching_banks = set()
        next_write_banks = set()
        return_sample = (a_time - 80) if lead else a_time

        # return side
        segments_done = 0
        shift_active = False
        shift_count = 0
        weight_ready = False
        last_returned = False
        drain_start = False
        chip_load = False

        # estimate drain, as the cycles of its word writes and of its done flag
        write_cycles = set()
        done_cycles = set()

        # combiner activity, as the last cycle in which it is busy
        combiner_until = -1

        # signature loader
        issued_valid = False
        issued_segment = 0
        next_valid = False
        swap_pending = False
        loading = False
        load_segment = 0
        load_word = 0
        load_issued = False
        signature_load_word = None

        reads = 0
        late = 0
        while True:
            reserve = self.reserved(cycle)
            estimate_active = estimate_index < len(estimate_reads)
            write_enable = cycle in write_cycles
            segment_done = cycle in done_cycles
            combiner_busy = cycle <= combiner_until
            capture = stages[6]
            accumulate = stages[7]

            # pass end
            if (not subtract_active and not estimate_active and last_returned
                    and not (accumulate and accumulate["chip_final"]) and not chip_load and not combiner_busy
                    and not delayed):
                return {"done": cycle + 1, "cycles": count + 1, "reads": reads, "late": late}

            # estimate candidate
            if estimate_active:
                offset = estimate_reads[estimate_index]
                estimate_sample = a_time + offset
                estimate_bank = estimate_sample % 3
                first = estimate_index in estimate_first
                estimate_can = not first or estimate_wait == 0
                segment_index = offset // 40
                if offset < 40:
                    estimate_segment = 0
                elif offset < 80:
                    estimate_segment = 1
                else:
                    estimate_segment = segment_index
            else:
                estimate_can = False
                estimate_bank = None

            # subtraction candidate
            subtract_lead = subtract_offset < 0
            if subtract_active:
                subtract_sample = a_time + subtract_offset
                subtract_bank = subtract_sample % 3
                subtract_segment = 0 if subtract_lead else subtract_offset // 40
                subtract_pulse = not subtract_lead and pulses[subtract_offset]
                same_segment = issued_valid and issued_segment == subtract_segment
                new_segment = next_valid and load_segment == subtract_segment
                ahead = segments_done >= subtract_segment + 2 or segments_done == segments
                subtract_can = ((subtract_lead or (ahead and (not lead or weight_ready)))
                                and (not subtract_pulse or same_segment or new_segment))
            else:
                subtract_can = False
                subtract_bank = None
                subtract_segment = 0
                subtract_pulse = False
                same_segment = False

            # B's place in the sample
            b_preamble = 0 <= b_position < 80
            b_preamble_pulse = b_preamble and any(first <= b_position < last for first, last in PREAMBLE_PULSES)
            b_data = b_position >= 80 and b_bit < b_length
            b_first_chip = b_phase < 5
            b_value = b_bits[b_bit] if b_bit < 112 else 0
            lead_pulse = b_preamble_pulse or (b_data and b_bit < b_count and b_first_chip == bool(b_value))
            bit_open_now = b_data and not lead_empty and (b_phase == 0 or b_bit_open)
            inside_preamble = not lead and b_preamble_pulse
            chip_final = (not subtract_lead and not inside_preamble and bit_open_now
                          and b_phase in (4, 9))
            weight_tag = (subtract_offset == -1) if subtract_lead else (not lead and b_position == 49)

            # write-back and stalls
            write_now = capture is not None and capture["subtract"] and capture["pulse"]
            write_now_bank = capture["bank"] if capture is not None else 0
            write_launching = delayed or write_now
            write_bank = skid_bank if delayed else write_now_bank
            write_blocked = write_launching and reserve is not None and write_bank == reserve
            stall = request is not None and ((reserve is not None and request["bank"] == reserve)
                                             or request["bank"] in launching_banks)
            next_delayed = (write_blocked or write_now) if delayed else (write_now and write_blocked)
            estimate_ok = estimate_can and estimate_bank not in next_write_banks
            subtract_ok = subtract_can and subtract_bank not in next_write_banks

            stage5 = stages[4]
            stage6 = stages[5]
            stage6_write = stage6 is not None and stage6["subtract"] and stage6["pulse"]
            stage5_write = stage5 is not None and stage5["subtract"] and stage5["pulse"]
            skid_load = write_now and ((not write_blocked) if delayed else write_blocked)
            following_skid_bank = (return_sample % 3) if skid_load else skid_bank
            following_launching = next_delayed or stage6_write
            following_launching_bank = following_skid_bank if next_delayed else (stage6["bank"] if stage6 else 0)
            still_delayed = next_delayed and stage6_write
            following_write = still_delayed or stage5_write
            following_write_bank = stage6["bank"] if still_delayed else (stage5["bank"] if stage5 else 0)

            # issue choice, the estimate first when the subtraction would soon overtake it
            urgent = subtract_lead or (estimate_active and estimate_segment <= subtract_segment + 2)
            pick_estimate = not stall and estimate_active and estimate_ok and (not subtract_ok or urgent)
            pick_subtract = not stall and subtract_active and subtract_ok and not pick_estimate

            # signature loader
            load_target = issued_segment + 1 if issued_valid else 0
            load_begin = (subtract_active and not loading and not next_valid and not swap_pending
                          and load_target < segments and segments_done > load_target)
            load_read = loading and not load_issued and not write_enable
            swap_issue = pick_subtract and subtract_pulse and not same_segment
            signature_swap = stage6 is not None and stage6["swap"]

            # launch the request, and count a read of a sample that a new vector has overwritten
            launch = request if (request is not None and not stall) else None
            if launch is not None:
                reads += 1
                if launch["sample"] + 1536 <= self.vector_index(cycle):
                    late += 1

            # Advance the traversals
            if estimate_wait and not stall:
                estimate_wait -= 1
            if pick_estimate:
                index = estimate_index
                if index in estimate_last:
                    estimate_wait = 31
                estimate_index += 1
                new_request = {"estimate": True, "estimate_last": index in estimate_last, "subtract": False,
                               "pulse": False, "chip_final": False, "weight": False, "last": False,
                               "bank": estimate_bank, "swap": False, "second": False,
                               "sample": estimate_sample}
            elif pick_subtract:
                new_request = {"estimate": False, "estimate_last": False, "subtract": True,
                               "pulse": subtract_pulse, "chip_final": chip_final, "weight": weight_tag,
                               "last": subtract_offset == window - 1, "bank": subtract_bank,
                               "swap": subtract_pulse and not same_segment, "second": not b_first_chip,
                               "sample": subtract_sample}
                if subtract_offset == window - 1:
                    subtract_active = False
                b_bit_open = not subtract_lead and bit_open_now and b_phase != 9
                subtract_offset += 1
                if b_position >= 80:
                    if b_phase == 9:
                        b_phase = 0
                        if b_bit != 0xFF:
                            b_bit += 1
                    else:
                        b_phase += 1
                b_position += 1
                if subtract_lead and lead_pulse:
                    lead_count += 1
                    lead_any = True
                if subtract_lead and weight_tag:
                    weight_shift = floor_log2(lead_count + (1 if lead_pulse else 0))
                    lead_empty = not lead_any and not lead_pulse
            else:
                new_request = None

            if new_request is not None:
                request = new_request
            elif not stall:
                request = None

            # tag pipeline
            stages = [launch] + stages[:7]
            delayed = next_delayed
            launching_banks = {following_launching_bank} if following_launching else set()
            next_write_banks = {following_write_bank} if following_write else set()
            if skid_load:
                skid_bank = return_sample % 3

            # return side
            new_drain_start = capture is not None and capture["estimate_last"]
            chip_load_next = accumulate is not None and accumulate["chip_final"]
            if capture is not None and capture["subtract"]:
                return_sample += 1
            if segment_done:
                segments_done += 1
            if capture is not None and capture["last"]:
                last_returned = True
            if capture is not None and capture["weight"]:
                shift_active = True
                shift_count = weight_shift
            elif shift_active:
                if shift_count == 0:
                    shift_active = False
                    weight_ready = True
                else:
                    shift_count -= 1

            # Drain the estimate, 32 components with a word written every fourth
            if drain_start:
                for j in range(3, 32, 4):
                    write_cycles.add(cycle + 4 + j)
                done_cycles.add(cycle + 4 + 31)
            drain_start = new_drain_start

            # Combine five product steps and the magnitude, and eight threshold steps after a second chip
            if chip_load:
                second = chip_load["second"]
                combiner_until = max(combiner_until, cycle + (18 if second else 10))
            chip_load = {"second": accumulate["second"]} if chip_load_next else False

            # signature loader
            if load_begin:
                loading = True
                load_segment = load_target
                load_word = 0
                load_issued = False
            load_word_now = load_word
            if load_read:
                load_word += 1
                if load_word_now == 7:
                    load_issued = True
            if signature_load_word == 7:
                loading = False
                next_valid = True
            signature_load_word = load_word_now if load_read else None
            if swap_issue:
                issued_valid = True
                issued_segment = load_segment
                next_valid = False
                swap_pending = True
            if signature_swap:
                swap_pending = False

            cycle += 1
            count += 1
            if count > 65535:
                raise RuntimeError("pass from cycle %d did not finish" % start)
