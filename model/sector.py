# TIMING CONSTANTS
SAMPLE_TO_Z = 5          # sample_q to z at the middle window offset
Z_TO_HIT = 4             # newest z of the correlation to the hit register
MARK_TO_HIT = SAMPLE_TO_Z + Z_TO_HIT
FLAG_DELAY = 10          # sample_q to the ACS word of its bit
LINE_DEPTH = FLAG_DELAY - 1

# BUFFER
WORDS = 512              # words per reader, 4 samples each
BANK_WORDS = 256
COUNTER_MASK = 0x7FF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def template_weights(template):
    # Two bits per position: 01 is +1, 11 is -1, 00 and 10 are 0
    weights = []
    for code in template:
        code &= 3
        if code == 1:
            weights.append(1)
        elif code == 3:
            weights.append(-1)
        else:
            weights.append(0)
    return weights


class Sector:
    def __init__(self):
        # The macros have no reset and keep their words through rst
        self.memory = [[0] * BANK_WORDS for _ in range(4)]
        self.read_data = [None] * 4
        self.reset()

    def reset(self):
        # GATES: rst leaves the effective gate high
        self.read_gate_q = 1
        self.servo_gate_q = 0
        self.gate = 1
        self.gate_rise = 0
        self.live = 0
        self.capturing = 0
        self.have_capture = 0

        # MODE AND SEARCH
        self.run = 0
        self.acq = 0
        self.restart = 0
        self.replay = 0
        self.wrapped_first = 0
        self.count = 0
        self.search = 0
        self.window = 0

        # REPLAY SEQUENCING
        self.pending = 0
        self.replaying = 0
        self.replay_valid = 0

        # DATA FLAGS
        self.run_line = [0] * LINE_DEPTH
        self.first_line = [0] * LINE_DEPTH
        self.wrapped_line = [0] * LINE_DEPTH
        self.found_delay = 0
        self.found_level = 0
        self.data_flag = 0
        self.first_flag = 0

        # STATUS
        self.dec_sync_found = 0
        self.cfg_ok = 0
        self.sync_found = 0
        self.sync_missed = 0
        self.replay_busy = 0
        self.sector_count = 0
        self.miss_count = 0

        # CORRELATOR
        self.reader_sum = 0
        self.sum_line = [0] * 31
        self.group_sum = [0] * 4
        self.total = 0
        self.hit = 0

        # CAPTURE
        self.slot = 0
        self.slot_sample = [[0] * 4, [0] * 4]
        self.slot_gate = 0
        self.write_pointer = 0
        self.start_pointer = 0
        self.words = 0
        self.wrapped = 0

        # MACRO CONTROL
        self.address = 0
        self.enable_even = 0
        self.enable_odd = 0
        self.write = 0
        self.read_valid = 0
        self.read_odd = 0

        # PLAYBACK
        self.read_pointer = 0
        self.words_left = 0
        self.word = [0, 0]
        self.word_ready = 0
        self.play_slot = 0
        self.replay_sample = [0, 0]

    def outputs(self):
        return {
            "mode": {
                "run": self.run,
                "acq": self.acq,
                "restart": self.restart,
                "replay": self.replay,
            },
            "replay_sample0": self.replay_sample[0],
            "replay_sample1": self.replay_sample[1],
            "data_flag": self.data_flag,
            "first_flag": self.first_flag,
            "dec_sync_found": self.dec_sync_found,
            "cfg_ok": self.cfg_ok,
            "sync_found": self.sync_found,
            "sync_missed": self.sync_missed,
            "replay_busy": self.replay_busy,
            "capture_wrapped": self.wrapped,
            "sector_count": self.sector_count,
            "miss_count": self.miss_count,
        }

    def write_word(self, reader):
        value = self.slot_gate << 28
        for index in range(4):
            value |= (self.slot_sample[reader][index] & 0x7F) << (7 * index)
        return value

    def step(self, inputs):
        # MACROS
        # The access uses the control registers of the cycle, also during rst
        enables = (self.enable_even, self.enable_odd, self.enable_even, self.enable_odd)
        read_data = [None] * 4
        for bank in range(4):
            if enables[bank]:
                read_data[bank] = self.memory[bank][self.address]
                if self.write:
                    self.memory[bank][self.address] = self.write_word(bank >> 1)

        if inputs["rst"]:
            self.reset()
        else:
            self._clock(inputs)
        self.read_data = read_data

    def _clock(self, inputs):
        cfg = inputs["cfg"]
        acq_len = cfg["acq_len"]
        search_len = cfg["search_len"]

        # GATES
        effective = self.read_gate_q & (1 - self.servo_gate_q)
        rise = effective & (1 - self.gate)
        abort = rise & (self.replaying | self.replay_valid)
        live_start = self.gate_rise
        live_next = self.gate & (self.live | live_start)

        # REPLAY STREAM
        play_slot = self.play_slot
        play_gate = (self.word[0] >> (28 + play_slot)) & 1
        if self.word_ready:
            stream_end = 1 - play_gate
        else:
            stream_end = self.replay_valid
        replay_start = self.pending & (1 - effective) & (1 - self.gate) & (1 - self.live) & (1 - self.replaying)
        replaying_next = replay_start | (self.replaying & (1 - abort) & (1 - stream_end))
        take = self.replaying & (1 - abort) & self.word_ready & play_gate
        replay_run_next = self.replay_valid & (1 - abort)

        # SECTOR START
        run_next = live_next | replay_run_next
        replay_first = replay_run_next & (1 - self.run)
        start_next = live_start | replay_first
        searchable = live_start | (replay_first & (1 - self.wrapped))
        wrapped_first = replay_first & self.wrapped
        continuing = run_next & (1 - start_next)

        # SEARCH WINDOW
        count_next = (self.count + 1) & COUNTER_MASK
        window_open = (acq_len + MARK_TO_HIT) & COUNTER_MASK
        window_close = (acq_len + search_len + MARK_TO_HIT) & COUNTER_MASK
        accepted = self.window & self.hit
        found = accepted & (1 - abort)
        closing = 1 if count_next == window_close else 0
        miss = self.search & (1 - accepted) & (1 - abort) & (closing | (1 - continuing))

        if start_next:
            search_next = searchable
            acq_next = searchable & (1 if acq_len != 0 else 0)
            window_next = 0
            counter = 0
        else:
            search_next = self.search & (1 - found) & (1 - miss) & continuing
            acq_next = self.acq & continuing & (1 if count_next != acq_len else 0)
            opening = 1 if count_next == window_open else 0
            window_next = search_next & (self.window | opening) & (1 - closing)
            counter = count_next if (self.acq | self.search) else self.count

        # REPLAY REQUESTS
        keep = self.pending & (1 - replay_start) & (1 - rise)
        command = inputs["replay_cmd"] & (1 - self.replaying) & (1 - replay_start) & self.have_capture
        miss_request = miss & self.live & (1 - rise) & cfg["miss_replay_en"]
        pending_next = keep | command | miss_request

        # CAPTURE CONTROL
        capturing_next = live_next & (live_start | (self.capturing & (1 - miss)))
        capture_last = self.capturing & (1 - capturing_next)
        capture_first = self.capturing & self.restart

        # DATA FLAGS
        line_first = self.first_line[-1]
        data_start = self.found_delay | self.wrapped_line[-1]
        found_now = (0 if line_first else self.found_level) | data_start
        data_flag_next = self.run_line[-1] & found_now
        first_flag_next = self.run_line[-1] & data_start

        # TRANSFER PERMISSION
        idle = (1 - effective) & (1 - self.gate) & (1 - self.run) & (1 - self.replay_valid)
        drained = 1 if not any(self.run_line) else 0
        cfg_ok_next = idle & drained & (1 - self.data_flag) & (1 - inputs["sova_busy"])
        cfg_ok_next &= (1 - pending_next) & (1 - replaying_next)

        # CORRELATOR
        # One correlation of z0 + z1 is the sum of both readers' correlations
        if self.search:
            weights = template_weights(cfg["sync_template"])
            positions = self.sum_line + [self.reader_sum]
            group_sum = [0] * 4
            for group in range(4):
                total = 0
                for index in range(8 * group, 8 * group + 8):
                    weight = weights[index]
                    if weight:
                        total += weight * positions[index]
                group_sum[group] = total
            self.hit = 1 if self.total >= to_signed(cfg["sync_threshold"], 16) else 0
            self.total = sum(self.group_sum)
            self.group_sum = group_sum
            self.sum_line = positions[1:]
            self.reader_sum = to_signed(inputs["z0"], 8) + to_signed(inputs["z1"], 8)

        # PLAYBACK READS
        write_pointer = self.write_pointer
        if replay_start:
            pointer = write_pointer if self.wrapped else self.start_pointer
            self.words_left = WORDS if self.wrapped else self.words
            issue = 1
        else:
            pointer = self.read_pointer
            issue = replaying_next & self.word_ready & (1 if play_slot == 1 else 0) & (1 if self.words_left != 1 else 0)
            if issue:
                self.words_left -= 1
        if issue:
            self.read_pointer = (pointer + 1) % WORDS

        # CAPTURE
        write_now = 0
        if self.capturing:
            slot = 0 if capture_first else self.slot
            write_now = 1 if (slot == 3 or capture_last) else 0
            samples = (inputs["sample_q0"] & 0x7F, inputs["sample_q1"] & 0x7F)
            self.slot_sample[0][slot] = samples[0]
            self.slot_sample[1][slot] = samples[1]
            self.slot_gate = 1 if slot == 0 else self.slot_gate | (1 << slot)
            self.slot = (slot + 1) & 3
        if capture_first:
            self.start_pointer = write_pointer
            self.words = 0
            self.wrapped = 0
        if write_now:
            if self.words == WORDS:
                self.wrapped = 1
            self.words = min(self.words + 1, WORDS)
            self.write_pointer = (write_pointer + 1) % WORDS

        # MACRO CONTROL
        read_valid_next = (self.enable_even | self.enable_odd) & (1 - self.write)
        read_odd_next = self.enable_odd
        if write_now:
            self.address = write_pointer >> 1
            self.enable_even = 1 - (write_pointer & 1)
            self.enable_odd = write_pointer & 1
            self.write = 1
        elif issue:
            self.address = pointer >> 1
            self.enable_even = 1 - (pointer & 1)
            self.enable_odd = pointer & 1
            self.write = 0
        else:
            self.enable_even = 0
            self.enable_odd = 0
            self.write = 0

        # PLAYBACK
        word = self.word
        if take:
            shift = 7 * play_slot
            self.replay_sample = [(word[0] >> shift) & 0x7F, (word[1] >> shift) & 0x7F]
        else:
            self.replay_sample = [0, 0]
        if self.read_valid:
            self.word = [self.read_data[self.read_odd], self.read_data[2 + self.read_odd] & 0x0FFFFFFF]
        if replaying_next & self.word_ready:
            self.play_slot = (play_slot + 1) & 3
        else:
            self.play_slot = 0
        self.word_ready = replaying_next & (self.read_valid | (self.word_ready & (1 if play_slot != 3 else 0)))
        self.read_valid = read_valid_next
        self.read_odd = read_odd_next

        # STATUS
        self.dec_sync_found = continuing & (self.dec_sync_found | found)
        self.sync_found = 0 if searchable else (self.sync_found | found)
        self.sync_missed = miss | (self.sync_missed & (1 - inputs["clear_sticky"]))
        self.sector_count = (self.sector_count + found) & 0xFFFF
        self.miss_count = (self.miss_count + miss) & 0xFFFF
        self.replay_busy = pending_next | replaying_next
        self.cfg_ok = cfg_ok_next

        # FLAG LINES
        self.run_line = [self.run] + self.run_line[:-1]
        self.first_line = [self.restart] + self.first_line[:-1]
        self.wrapped_line = [self.wrapped_first] + self.wrapped_line[:-1]
        self.found_delay = found
        self.found_level = found_now
        self.data_flag = data_flag_next
        self.first_flag = first_flag_next

        # SECTOR STATE
        self.run = run_next
        self.acq = acq_next
        self.restart = searchable
        self.replay = (take | self.replay_valid) & (1 - abort)
        self.wrapped_first = wrapped_first
        self.count = counter
        self.search = search_next
        self.window = window_next
        self.pending = pending_next
        self.replaying = replaying_next
        self.replay_valid = take
        self.live = live_next
        self.capturing = capturing_next
        self.have_capture = self.have_capture | live_start
        self.gate = effective
        self.gate_rise = rise & inputs["configured"]
        self.read_gate_q = inputs["fmt_read_gate"] & 1
        self.servo_gate_q = inputs["fmt_servo_gate"] & 1
