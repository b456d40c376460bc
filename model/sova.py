PASS_LENGTH = 128
PHASE_RESET = 120
PHASE_MODULUS = 512
FLAG_DELAY = 389
FLAG_DEPTH = 8
BUSY_HOLD = 389

# Phase counter values, modulo the pass length, at which the control strobes fire
PHASE_READ_RELOAD = 121
PHASE_CAPTURE = 123
PHASE_LOAD = 124
PHASE_EXTRACT_FIRST = 61
PHASE_EXTRACT_LAST = 124


def saturate_cost(value):
    return 255 if value > 255 else value


def backward_step(cost, word):
    # Costs at time t-1 from the costs at time t and the ACS word of step t
    decisions = word & 0xFF
    result = [0] * 8
    for state in range(8):
        low = state >> 1
        high = low + 4
        parity = state & 1
        via_low = cost[low]
        if (decisions >> low) & 1 != parity:
            via_low += (word >> (8 + 7 * low)) & 127
        via_high = cost[high]
        if (decisions >> high) & 1 != parity:
            via_high += (word >> (8 + 7 * high)) & 127
        result[state] = via_low if via_low < via_high else via_high
    return result


def decide(cost):
    # Hard decision and the least cost of the opposite newest bit
    if cost[0] == 0 or cost[1] == 0 or cost[2] == 0 or cost[3] == 0:
        return 0, min(cost[4:])
    return 1, min(cost[:4])


def scale_reliability(cost, rel_scale):
    magnitude = (cost * rel_scale + 32) >> 6
    return 31 if magnitude > 31 else magnitude


class Sova:
    def __init__(self):
        # The macros have no reset and keep their words through rst
        self.memory = [[0] * 128 for _ in range(3)]
        self.read_data = [0, 0, 0]
        self.reset()

    def reset(self):
        self.phase = PHASE_RESET

        # Bank access registers
        self.write_bank = 2
        self.write_address = 127
        self.read_address = 127
        self.bank_enable = 0
        self.bank_write = [0, 0, 0]
        self.bank_address = [0, 0, 0]

        # Backward pass
        self.newer_word = 0
        self.older_word = 0
        self.initial_cost = [0] * 8
        self.cost = [0] * 8
        self.load_cost = 0
        self.newer_cost = [0] * 8
        self.older_cost = [0] * 8
        self.decided = [(0, 0), (0, 0)]
        self.scaled = [0, 0]

        # Output buffers, entry value is bit * 32 + magnitude
        self.buffer = [[0] * PASS_LENGTH for _ in range(2)]

        # Flags
        self.flag_level = (0, 0)
        self.pending = []
        self.busy_count = 0

        # Output registers
        self.dec_valid = 0
        self.dec_bit = 0
        self.dec_rel = 0
        self.dec_sector_start = 0
        self.busy = 0

    def outputs(self):
        return {
            "dec_valid": self.dec_valid,
            "dec_bit": self.dec_bit,
            "dec_rel": self.dec_rel,
            "dec_sector_start": self.dec_sector_start,
            "busy": self.busy,
        }

    def step(self, inputs):
        enable = self.bank_enable
        write = self.bank_write
        address = self.bank_address

        if inputs["rst"]:
            self.reset()
        else:
            self._clock(inputs)

        # MACROS
        # The access uses the control registers of the cycle, also during rst
        if enable:
            word = inputs["word"]
            for bank in range(3):
                self.read_data[bank] = self.memory[bank][address[bank]]
                if write[bank]:
                    self.memory[bank][address[bank]] = word

    def _clock(self, inputs):
        phase = self.phase
        pass_phase = phase % PASS_LENGTH
        write_bank = self.write_bank

        # BANK CONTROL FOR THE NEXT CYCLE
        # The newer word sits in the bank before the write bank, the older one after it
        older_address = (self.read_address - 1) % 128 if write_bank == 1 else self.read_address
        next_write = [0, 0, 0]
        next_address = [0, 0, 0]
        next_write[write_bank] = 1
        next_address[write_bank] = self.write_address
        next_address[(write_bank + 2) % 3] = self.read_address
        next_address[(write_bank + 1) % 3] = older_address

        if write_bank == 2:
            next_write_bank = 0
            next_write_address = (self.write_address + 1) % 128
        else:
            next_write_bank = write_bank + 1
            next_write_address = self.write_address

        if pass_phase == PHASE_READ_RELOAD:
            next_read_address = self.write_address
        elif write_bank == 0:
            next_read_address = self.read_address
        else:
            next_read_address = (self.read_address - 1) % 128

        # READ STEERING
        active = self.bank_write
        if active[0]:
            newer_word, older_word = self.read_data[1], self.read_data[0]
        elif active[1]:
            newer_word, older_word = self.read_data[2], self.read_data[1]
        elif active[2]:
            newer_word, older_word = self.read_data[0], self.read_data[2]
        else:
            newer_word, older_word = 0, 0

        # BACKWARD STEPS
        middle = backward_step(self.cost, self.newer_word)
        end = backward_step(middle, self.older_word)
        if self.load_cost:
            next_cost = list(self.initial_cost)
        else:
            next_cost = [saturate_cost(value) for value in end]

        # EXTRACTION
        extract = PHASE_EXTRACT_FIRST <= pass_phase <= PHASE_EXTRACT_LAST
        next_decided = [decide(self.older_cost), decide(self.newer_cost)]
        rel_scale = inputs["cfg"]["rel_scale"]
        next_scaled = [bit * 32 + scale_reliability(cost, rel_scale) for bit, cost in self.decided]

        # OUTPUT BUFFER READ
        read_value = self.buffer[1 - (phase >> 7) % 2][pass_phase]

        # FLAGS
        flags = (inputs["data_flag"], inputs["first_flag"])
        pop = bool(self.pending) and self.pending[0][0] == phase
        if pop:
            valid_next, start_next = self.pending[0][1], self.pending[0][2]
        else:
            valid_next, start_next = self.dec_valid, self.dec_sector_start
        push = flags != self.flag_level and (len(self.pending) < FLAG_DEPTH or pop)

        # COMMIT
        if pass_phase >= 64:
            row = (~pass_phase) & 63
            target = self.buffer[(phase >> 7) % 2]
            target[2 * row] = self.scaled[0]
            target[2 * row + 1] = self.scaled[1]
        self.decided = next_decided
        self.scaled = next_scaled
        if extract:
            self.newer_cost = list(self.cost)
            self.older_cost = [saturate_cost(value) for value in middle]
        if pass_phase == PHASE_CAPTURE:
            self.initial_cost = list(inputs["rel_metric"])
        self.cost = next_cost
        self.load_cost = 1 if pass_phase == PHASE_LOAD - 1 else 0
        self.newer_word = newer_word
        self.older_word = older_word

        self.bank_enable = 1
        self.bank_write = next_write
        self.bank_address = next_address
        self.write_bank = next_write_bank
        self.write_address = next_write_address
        self.read_address = next_read_address

        if pop:
            self.pending.pop(0)
        if push:
            self.pending.append(((phase + FLAG_DELAY) % PHASE_MODULUS, flags[0], flags[1]))
        self.flag_level = flags
        self.dec_valid = valid_next
        self.dec_sector_start = start_next
        self.dec_bit = (read_value >> 5) if valid_next else 0
        self.dec_rel = read_value if valid_next else 0

        if flags[0]:
            self.busy = 1
            self.busy_count = BUSY_HOLD
        else:
            self.busy = 1 if self.busy_count else 0
            self.busy_count = self.busy_count - 1 if self.busy_count else 0

        self.phase = (phase + 1) % PHASE_MODULUS
