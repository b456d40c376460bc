ID_VALUE = 0x52444348
WINDOW_LIMIT = 2000
SYNC_THRESHOLD_DEFAULT = 0x7FFF

# WORD INDICES (byte address / 4)
ID = 0x00
CTRL = 0x01
SECTOR = 0x02
LOOPS_AGC = 0x03
LOOPS_TIMING = 0x04
LMS = 0x05
TARGET = 0x06
PRED1_LO = 0x07
PRED1_HI = 0x08
PRED2_LO = 0x09
PRED2_HI = 0x0A
SYNC_TEMPLATE_LO = 0x0B
SYNC_TEMPLATE_HI = 0x0C
SYNC_THRESHOLD = 0x0D
REL_SCALE = 0x0E
XFER_STATUS = 0x0F
STATUS = 0x80
CODES = 0x81
PHASE = 0x82
COUNTS = 0x83
COMMAND = 0x84

CFG_FIELDS = (
    "adapt_en", "miss_replay_en", "acq_len", "search_len", "gain_ref",
    "gain_shift", "offset_shift", "kp_acq", "ki_acq", "kp_trk", "ki_trk",
    "lms_shift", "g0", "g1", "pred1", "pred2", "sync_template",
    "sync_threshold", "rel_scale",
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def default_cfg():
    cfg = {name: 0 for name in CFG_FIELDS}
    cfg["pred1"] = [0] * 8
    cfg["pred2"] = [0] * 8
    cfg["sync_template"] = [0] * 32
    cfg["sync_threshold"] = SYNC_THRESHOLD_DEFAULT
    return cfg


def copy_cfg(cfg):
    result = dict(cfg)
    result["pred1"] = list(cfg["pred1"])
    result["pred2"] = list(cfg["pred2"])
    result["sync_template"] = list(cfg["sync_template"])
    return result


def pack_fields(values, start):
    word = 0
    for position in range(4):
        word |= (values[start + position] & 0x3F) << (8 * position)
    return word


def unpack_fields(values, start, word):
    for position in range(4):
        values[start + position] = to_signed(word >> (8 * position), 6)


def pack_template(template, start):
    word = 0
    for position in range(16):
        word |= (template[start + position] & 3) << (2 * position)
    return word


def cfg_word(cfg, index):
    """Read value of configuration word `index` (1 to 14)."""
    if index == CTRL:
        return cfg["adapt_en"] | (cfg["miss_replay_en"] << 1)
    if index == SECTOR:
        return cfg["acq_len"] | (cfg["search_len"] << 16)
    if index == LOOPS_AGC:
        return cfg["gain_ref"] | (cfg["gain_shift"] << 8) | (cfg["offset_shift"] << 12)
    if index == LOOPS_TIMING:
        return (cfg["kp_acq"] | (cfg["ki_acq"] << 4)
                | (cfg["kp_trk"] << 8) | (cfg["ki_trk"] << 12))
    if index == LMS:
        return cfg["lms_shift"]
    if index == TARGET:
        return (cfg["g0"] & 0xFF) | ((cfg["g1"] & 0xFF) << 8)
    if index == PRED1_LO:
        return pack_fields(cfg["pred1"], 0)
    if index == PRED1_HI:
        return pack_fields(cfg["pred1"], 4)
    if index == PRED2_LO:
        return pack_fields(cfg["pred2"], 0)
    if index == PRED2_HI:
        return pack_fields(cfg["pred2"], 4)
    if index == SYNC_TEMPLATE_LO:
        return pack_template(cfg["sync_template"], 0)
    if index == SYNC_TEMPLATE_HI:
        return pack_template(cfg["sync_template"], 16)
    if index == SYNC_THRESHOLD:
        return cfg["sync_threshold"] & 0xFFFF
    return cfg["rel_scale"]


def write_cfg_word(cfg, index, word):
    if index == CTRL:
        cfg["adapt_en"] = word & 1
        cfg["miss_replay_en"] = (word >> 1) & 1
    elif index == SECTOR:
        cfg["acq_len"] = word & 0x7FF
        cfg["search_len"] = (word >> 16) & 0x7FF
    elif index == LOOPS_AGC:
        cfg["gain_ref"] = word & 0xFF
        cfg["gain_shift"] = (word >> 8) & 15
        cfg["offset_shift"] = (word >> 12) & 15
    elif index == LOOPS_TIMING:
        cfg["kp_acq"] = word & 15
        cfg["ki_acq"] = (word >> 4) & 15
        cfg["kp_trk"] = (word >> 8) & 15
        cfg["ki_trk"] = (word >> 12) & 15
    elif index == LMS:
        cfg["lms_shift"] = word & 15
    elif index == TARGET:
        cfg["g0"] = to_signed(word, 8)
        cfg["g1"] = to_signed(word >> 8, 8)
    elif index == PRED1_LO:
        unpack_fields(cfg["pred1"], 0, word)
    elif index == PRED1_HI:
        unpack_fields(cfg["pred1"], 4, word)
    elif index == PRED2_LO:
        unpack_fields(cfg["pred2"], 0, word)
    elif index == PRED2_HI:
        unpack_fields(cfg["pred2"], 4, word)
    elif index == SYNC_TEMPLATE_LO or index == SYNC_TEMPLATE_HI:
        start = 0 if index == SYNC_TEMPLATE_LO else 16
        for position in range(16):
            cfg["sync_template"][start + position] = (word >> (2 * position)) & 3
    elif index == SYNC_THRESHOLD:
        cfg["sync_threshold"] = to_signed(word, 16)
    else:
        cfg["rel_scale"] = word & 0xFF


def status_word(status, configured, index):
    """Read value of clk-side status word `index` (STATUS to COUNTS)."""
    if index == STATUS:
        return (status["lock_lost"][0] | (status["lock_lost"][1] << 1)
                | (status["sync_missed"] << 2) | (status["sync_found"] << 3)
                | (status["replay_busy"] << 4) | (status["capture_wrapped"] << 5)
                | (configured << 6))
    if index == CODES:
        return (status["gain_code"][0] | (status["gain_code"][1] << 8)
                | (status["offset_code"][0] << 16) | (status["offset_code"][1] << 24))
    if index == PHASE:
        return (status["phase"][0] | (status["window_offset"][0] << 5)
                | (status["phase"][1] << 16) | (status["window_offset"][1] << 21))
    return status["sector_count"] | (status["miss_count"] << 16)


class Registers:
    """APB register file (pclk) and its crossing into the clk domain.

    clk_step and pclk_step each model one rising edge of their own clock.
    A synchronizer samples the other domain's registers as they stand, so
    the caller must run the edges of both clocks in time order.
    """

    def __init__(self, eq_taps=10):
        assert 1 <= eq_taps <= 16
        self.eq_taps = eq_taps
        self.reset()

    def reset(self):
        self.reset_pclk()
        self.reset_clk()
        self.prst_first = 1
        self.prst_seen = 1

    def default_coef(self):
        return [[0] * self.eq_taps for _ in range(2)]

    # PCLK DOMAIN RESET
    def reset_pclk(self):
        self.psel = 0
        self.penable = 0
        self.pwrite = 0
        self.paddr = 0
        self.pwdata = 0
        self.prdata = 0
        self.pready = 0
        self.pslverr = 0
        self.bus_wait = 0
        self.answered = 0
        self.live = default_cfg()
        self.live_coef = self.default_coef()
        self.held = default_cfg()
        self.held_coef = self.default_coef()
        self.pending = 0
        self.cfg_req = 0
        self.acc_req = 0
        self.acc_write = 0
        self.acc_addr = 0
        self.acc_wdata = 0
        self.cfg_ack_first = 0
        self.cfg_ack_seen = 0
        self.acc_ack_first = 0
        self.acc_ack_seen = 0
        self.needed_first = 1
        self.needed_seen = 1

    # CLK DOMAIN RESET (registers cleared by rst)
    def reset_clk(self):
        self.shadow = default_cfg()
        self.shadow_coef = self.default_coef()
        self.cfg_needed = 1
        self.configured = 0
        self.replay_cmd = 0
        self.clear_sticky = 0
        self.reset_clk_crossing()

    # CLK DOMAIN, registers cleared by the synchronized pclk reset
    def reset_clk_crossing(self):
        self.cfg_req_first = 0
        self.cfg_req_seen = 0
        self.acc_req_first = 0
        self.acc_req_seen = 0
        self.cfg_ack = 0
        self.acc_ack = 0
        self.acc_rdata = 0

    # OUTPUTS
    def clk_outputs(self):
        return {
            "cfg": self.shadow,
            "cfg_coef": self.shadow_coef,
            "configured": self.configured,
            "replay_cmd": self.replay_cmd,
            "clear_sticky": self.clear_sticky,
        }

    def pclk_outputs(self):
        return {
            "apb_prdata": self.prdata,
            "apb_pready": self.pready,
            "apb_pslverr": self.pslverr,
        }

    def outputs(self):
        result = self.clk_outputs()
        result.update(self.pclk_outputs())
        return result

    def crossing(self):
        """Registers that pass between the two domains."""
        return {
            "cfg_req": self.cfg_req,
            "cfg_held": self.held,
            "coef_held": self.held_coef,
            "acc_req": self.acc_req,
            "acc_write": self.acc_write,
            "acc_addr": self.acc_addr,
            "acc_wdata": self.acc_wdata,
            "cfg_ack": self.cfg_ack,
            "cfg_needed": self.cfg_needed,
            "acc_ack": self.acc_ack,
            "acc_rdata": self.acc_rdata,
        }

    # CLK EDGE
    def clk_step(self, inputs):
        rst = inputs["rst"]
        prst_seen = self.prst_seen

        # pclk reset synchronizer, no reset of its own
        next_prst_first = inputs["prst"]
        next_prst_seen = self.prst_first

        if prst_seen:
            next_cfg_req = (0, 0)
            next_acc_req = (0, 0)
        else:
            next_cfg_req = (self.cfg_req, self.cfg_req_first)
            next_acc_req = (self.acc_req, self.acc_req_first)

        # CONFIGURATION TRANSFER
        land = (self.cfg_req_seen and not self.cfg_ack and inputs["cfg_ok"]
                and not rst and not prst_seen)
        if prst_seen:
            cfg_ack = 0
        elif land:
            cfg_ack = 1
        elif not self.cfg_req_seen:
            cfg_ack = 0
        else:
            cfg_ack = self.cfg_ack

        # CLK-SIDE ACCESS
        execute = self.acc_req_seen and not self.acc_ack and not rst and not prst_seen
        if prst_seen:
            acc_ack = 0
        elif execute:
            acc_ack = 1
        elif not self.acc_req_seen:
            acc_ack = 0
        else:
            acc_ack = self.acc_ack

        acc_rdata = self.acc_rdata
        if prst_seen:
            acc_rdata = 0
        elif execute and not self.acc_write:
            acc_rdata = self.clk_read(inputs)

        # COMMIT
        if rst:
            self.shadow = default_cfg()
            self.shadow_coef = self.default_coef()
            self.configured = 0
        elif land:
            self.shadow = copy_cfg(self.held)
            self.shadow_coef = [list(row) for row in self.held_coef]
            self.configured = 1
        if rst or prst_seen:
            self.cfg_needed = 1
        elif land:
            self.cfg_needed = 0
        command = self.acc_wdata if execute and self.acc_write else 0
        self.replay_cmd = command & 1
        self.clear_sticky = (command >> 1) & 1
        self.cfg_ack = cfg_ack
        self.acc_ack = acc_ack
        self.acc_rdata = acc_rdata
        self.cfg_req_first, self.cfg_req_seen = next_cfg_req
        self.acc_req_first, self.acc_req_seen = next_acc_req
        self.prst_first = next_prst_first
        self.prst_seen = next_prst_seen

    def clk_read(self, inputs):
        address = self.acc_addr
        if address & 0x20:
            reader = (address >> 4) & 1
            tap = address & 15
            return inputs["coef_now"][reader][tap] & 0x3FF
        index = address & 7
        if index > 3:
            return 0
        return status_word(inputs["status"], self.configured, STATUS + index)

    # PCLK EDGE
    def decode(self):
        """Classify the captured access: (error, clk_side, cfg_index, coef)."""
        address = self.paddr
        write = self.pwrite
        if address & 3:
            return True, False, None, None
        index = address >> 2
        region = index >> 6
        if region == 0:
            if index > XFER_STATUS:
                return True, False, None, None
            if index == ID or index == XFER_STATUS:
                return bool(write), False, index, None
            if write and index == SECTOR:
                total = (self.pwdata & 0x7FF) + ((self.pwdata >> 16) & 0x7FF)
                if total > WINDOW_LIMIT:
                    return True, False, None, None
            return False, False, index, None
        reader = (index >> 4) & 1
        tap = index & 15
        coef_ok = not (index & 0x20) and tap < self.eq_taps
        if region == 1:
            if not coef_ok:
                return True, False, None, None
            return False, False, None, (reader, tap)
        if region == 2:
            if index > COMMAND:
                return True, False, None, None
            if index == COMMAND:
                return not write, True, None, None
            return bool(write), True, None, None
        if region != 3 or not coef_ok:
            return True, False, None, None
        return bool(write), True, None, None

    def local_read(self, cfg_index, coef):
        if coef is not None:
            return self.live_coef[coef[0]][coef[1]] & 0x3FF
        if cfg_index == ID:
            return ID_VALUE
        if cfg_index == XFER_STATUS:
            return (self.pending | self.cfg_req) | (self.needed_seen << 1)
        return cfg_word(self.live, cfg_index)

    def pclk_step(self, inputs):
        if inputs["prst"]:
            self.reset_pclk()
            return

        # SYNCHRONIZERS
        next_cfg_ack = (self.cfg_ack, self.cfg_ack_first)
        next_acc_ack = (self.acc_ack, self.acc_ack_first)
        next_needed = (self.cfg_needed, self.needed_first)

        # BUS
        start = (not self.bus_wait and self.psel
                 and not (self.penable and self.answered))
        respond = False
        prdata = 0
        pslverr = 0
        bus_wait = self.bus_wait
        launch_word = None
        cfg_write = None
        if start:
            error, clk_side, cfg_index, coef = self.decode()
            if error or (clk_side and self.needed_seen):
                respond = True
                pslverr = 1
            elif clk_side:
                bus_wait = 1
                address = ((self.paddr >> 3) & 0x20) | ((self.paddr >> 2) & 0x1F)
                launch_word = (self.pwrite, address, self.pwdata & 3)
            else:
                respond = True
                if self.pwrite:
                    cfg_write = (cfg_index, coef)
                else:
                    prdata = self.local_read(cfg_index, coef)
        elif self.bus_wait and self.acc_req and self.acc_ack_seen:
            respond = True
            bus_wait = 0
            prdata = 0 if self.acc_write else self.acc_rdata

        if respond:
            answered = 1
        elif not (self.psel and self.penable):
            answered = 0
        else:
            answered = self.answered

        # CLK-SIDE ACCESS HANDSHAKE
        acc_req = self.acc_req
        if self.acc_req and self.acc_ack_seen:
            acc_req = 0
        elif (not self.acc_req and not self.acc_ack_seen
              and (launch_word is not None or self.bus_wait)):
            acc_req = 1

        # CONFIGURATION HANDSHAKE
        cfg_start = (not self.cfg_req and not self.cfg_ack_seen
                     and (self.pending or self.needed_seen))
        if cfg_start:
            cfg_req = 1
        elif self.cfg_req and self.cfg_ack_seen:
            cfg_req = 0
        else:
            cfg_req = self.cfg_req
        pending = 1 if cfg_write is not None else (self.pending and not cfg_start)

        # COMMIT
        if cfg_start:
            self.held = copy_cfg(self.live)
            self.held_coef = [list(row) for row in self.live_coef]
        if cfg_write is not None:
            cfg_index, coef = cfg_write
            if coef is not None:
                self.live_coef[coef[0]][coef[1]] = to_signed(self.pwdata, 10)
            else:
                write_cfg_word(self.live, cfg_index, self.pwdata)
        if launch_word is not None:
            self.acc_write, self.acc_addr, self.acc_wdata = launch_word
        self.cfg_req = cfg_req
        self.pending = int(pending)
        self.acc_req = acc_req
        self.bus_wait = bus_wait
        self.answered = answered
        self.prdata = prdata
        self.pready = int(respond)
        self.pslverr = pslverr
        self.cfg_ack_first, self.cfg_ack_seen = next_cfg_ack
        self.acc_ack_first, self.acc_ack_seen = next_acc_ack
        self.needed_first, self.needed_seen = next_needed
        self.psel = inputs["apb_psel"]
        self.penable = inputs["apb_penable"]
        self.pwrite = inputs["apb_pwrite"]
        self.paddr = inputs["apb_paddr"]
        self.pwdata = inputs["apb_pwdata"]
