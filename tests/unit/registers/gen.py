import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import registers as regs  # noqa: E402

EQ_TAPS = 10
SEED = 7
PCLK_PERIOD_PS = 4000
PCLK_OFFSET_PS = 500
CHECK_FROM_CLK = 8
CHECK_FROM_PCLK = 3

# STATUS FIELDS, most significant first as in status_t
STATUS_LAYOUT = (
    ("lock_lost", 2, 1), ("sync_found", 1, 0), ("sync_missed", 1, 0),
    ("replay_busy", 1, 0), ("capture_wrapped", 1, 0), ("configured", 1, 0),
    ("gain_code", 2, 6), ("offset_code", 2, 6), ("window_offset", 2, 2),
    ("phase", 2, 5), ("sector_count", 1, 16), ("miss_count", 1, 16),
)

CFG_LAYOUT = (
    ("adapt_en", 1), ("miss_replay_en", 1), ("acq_len", 11), ("search_len", 11),
    ("gain_ref", 8), ("gain_shift", 4), ("offset_shift", 4), ("kp_acq", 4),
    ("ki_acq", 4), ("kp_trk", 4), ("ki_trk", 4), ("lms_shift", 4), ("g0", 8),
    ("g1", 8),
)


class Packer:
    def __init__(self):
        self.value = 0
        self.width = 0

    def add(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.width += width

    def add_list(self, values, width):
        for value in reversed(values):
            self.add(value, width)

    def hex(self):
        return format(self.value, "0%dx" % ((self.width + 3) // 4))


def pack_cfg(packer, cfg):
    for name, width in CFG_LAYOUT:
        packer.add(cfg[name], width)
    packer.add_list(cfg["pred1"], 6)
    packer.add_list(cfg["pred2"], 6)
    packer.add_list(cfg["sync_template"], 2)
    packer.add(cfg["sync_threshold"], 16)
    packer.add(cfg["rel_scale"], 8)


def pack_coef(packer, coef):
    for row in reversed(coef):
        packer.add_list(row, 10)


def pack_status(packer, status):
    for name, count, width in STATUS_LAYOUT:
        if width == 0:
            packer.add(status[name], 1)
        elif name == "lock_lost":
            packer.add_list(status[name], 1)
        elif count == 1:
            packer.add(status[name], width)
        else:
            packer.add_list(status[name], width)


def random_status(rng):
    return {
        "lock_lost": [rng.getrandbits(1), rng.getrandbits(1)],
        "sync_found": rng.getrandbits(1),
        "sync_missed": rng.getrandbits(1),
        "replay_busy": rng.getrandbits(1),
        "capture_wrapped": rng.getrandbits(1),
        "configured": rng.getrandbits(1),
        "gain_code": [rng.getrandbits(6), rng.getrandbits(6)],
        "offset_code": [rng.getrandbits(6), rng.getrandbits(6)],
        "window_offset": [rng.getrandbits(2), rng.getrandbits(2)],
        "phase": [rng.getrandbits(5), rng.getrandbits(5)],
        "sector_count": rng.getrandbits(16),
        "miss_count": rng.getrandbits(16),
    }


class Transaction:
    def __init__(self, write, address, data=0, gap=0):
        self.write = write
        self.address = address
        self.data = data
        self.gap = gap
        self.done = False
        self.rdata = None
        self.error = None
        self.setup_edge = None
        self.end_edge = None


class Bench:
    """Runs both clocks of the model in time order and records the vectors.

    clk edge c (c >= 1) is at c clk periods and samples clk stimulus c - 1.
    pclk edge j (j >= 0) is at 4j + 0.5 ns and samples pclk stimulus j.
    """

    def __init__(self, seed, clk_period_ps=1000):
        assert clk_period_ps % 500 == 0 and (clk_period_ps // 500) % 2 == 0
        self.clk_period_ps = clk_period_ps
        self.rng = random.Random(seed)
        self.model = regs.Registers(EQ_TAPS)
        self.clk_edges = 0
        self.pclk_edges = 0
        self.rst_edges = set(range(1, 30))
        self.prst_edges = set(range(0, 12))
        self.cfg_ok = 1
        self.cfg_ok_hold = None
        self.clk_stim = []
        self.clk_exp = []
        self.pclk_stim = []
        self.pclk_exp = []
        self.queue = []
        self.current = None
        self.master_state = "idle"
        self.gap_left = 0
        self.bus = dict(psel=0, penable=0, pwrite=0, paddr=0, pwdata=0)
        self.next_pclk = self.pclk_stimulus(0)
        self.pclk_stim.append(self.next_pclk)
        self.coverage = {}
        self.coef_now = [[0] * EQ_TAPS for _ in range(2)]
        self.last_rst = 1
        self.commands = []

    def cover(self, name):
        self.coverage[name] = self.coverage.get(name, 0) + 1

    # STIMULUS
    def pclk_stimulus(self, edge):
        stim = dict(self.bus)
        stim["prst"] = 1 if edge in self.prst_edges else 0
        return stim

    def clk_edge(self):
        edge = self.clk_edges + 1
        model = self.model
        rst = 1 if edge in self.rst_edges else 0
        if self.cfg_ok_hold is not None:
            cfg_ok = self.cfg_ok_hold
        else:
            cfg_ok = self.cfg_ok
        status = random_status(self.rng)
        for _ in range(3):
            reader = self.rng.getrandbits(1)
            tap = self.rng.randrange(EQ_TAPS)
            self.coef_now[reader][tap] = regs.to_signed(self.rng.getrandbits(10), 10)
        coef_now = [list(row) for row in self.coef_now]
        inputs = {
            "rst": rst,
            "prst": self.next_pclk["prst"],
            "cfg_ok": cfg_ok,
            "status": status,
            "coef_now": coef_now,
        }
        packer = Packer()
        packer.add(rst, 1)
        packer.add(cfg_ok, 1)
        pack_status(packer, status)
        pack_coef(packer, coef_now)
        self.clk_stim.append(packer.hex())

        # coverage of the crossing
        land = (model.cfg_req_seen and not model.cfg_ack and cfg_ok
                and not rst and not model.prst_seen)
        execute = model.acc_req_seen and not model.acc_ack and not rst and not model.prst_seen
        if land:
            self.cover("landing")
            if self.last_rst:
                self.cover("landing in the first cycle after rst")
        if execute:
            self.cover("clk-side access executed")
            if self.last_rst:
                self.cover("clk-side access in the first cycle after rst")
        if rst and model.cfg_req_seen and not model.cfg_ack:
            self.cover("rst while a transfer waits")
        if rst and model.cfg_req_seen and model.cfg_ack:
            self.cover("rst after a landing, before pclk saw it")
        if rst and model.acc_req_seen and model.acc_ack:
            self.cover("rst after an access executed, before pclk saw it")
        if rst and model.acc_req_seen and not model.acc_ack:
            self.cover("rst while an access waits")
        if model.cfg_req_seen and not model.cfg_ack and not cfg_ok and not rst:
            self.cover("transfer held by cfg_ok")
        if rst and not self.last_rst and self.rst_length(edge) == 1:
            self.cover("one-cycle rst pulse")
        if rst and self.last_rst and inputs["prst"] and edge + 1 in self.rst_edges:
            self.cover("prst inside a clk reset")

        model.clk_step(inputs)
        self.last_rst = rst
        self.clk_edges = edge
        if model.replay_cmd or model.clear_sticky:
            self.commands.append((edge, model.replay_cmd, model.clear_sticky))

        packer = Packer()
        pack_cfg(packer, model.shadow)
        pack_coef(packer, model.shadow_coef)
        for value in (model.configured, model.replay_cmd, model.clear_sticky,
                      model.cfg_ack, model.cfg_needed, model.acc_ack):
            packer.add(value, 1)
        packer.add(model.acc_rdata, 32)
        self.clk_exp.append(packer.hex())

    def rst_length(self, edge):
        length = 0
        while edge + length in self.rst_edges:
            length += 1
        return length

    def pclk_edge(self):
        edge = self.pclk_edges
        model = self.model
        stim = self.next_pclk
        pready = model.pready
        prdata = model.prdata
        pslverr = model.pslverr

        # coverage of the port
        in_reset = stim["prst"]
        if not in_reset and model.psel and not model.bus_wait:
            starting = not (model.penable and model.answered)
            if starting and model.penable:
                self.cover("access taken from its access phase")
            if starting and (edge - 2) in self.prst_edges:
                self.cover("access in the first cycle after prst")
                error, clk_side, _, _ = model.decode()
                if clk_side and not error:
                    self.cover("clk-side access in the first cycle after prst")
        if not in_reset and model.cfg_req and model.pending:
            self.cover("write during a transfer in flight")
        if in_reset and model.cfg_req:
            self.cover("prst during a transfer")
        if in_reset and model.bus_wait:
            self.cover("prst during a clk-side access")

        model.pclk_step({
            "prst": stim["prst"], "apb_psel": stim["psel"], "apb_penable": stim["penable"],
            "apb_pwrite": stim["pwrite"], "apb_paddr": stim["paddr"],
            "apb_pwdata": stim["pwdata"],
        })
        self.pclk_edges = edge + 1

        packer = Packer()
        packer.add(model.prdata, 32)
        for value in (model.pready, model.pslverr, model.cfg_req, model.acc_req, model.acc_write):
            packer.add(value, 1)
        packer.add(model.acc_addr, 6)
        packer.add(model.acc_wdata, 2)
        pack_cfg(packer, model.held)
        pack_coef(packer, model.held_coef)
        self.pclk_exp.append(packer.hex())

        self.master(edge, pready, prdata, pslverr)
        self.next_pclk = self.pclk_stimulus(edge + 1)
        self.pclk_stim.append(self.next_pclk)

    # APB MASTER
    def master(self, edge, pready, prdata, pslverr):
        if self.master_state == "access" and pready:
            item = self.current
            item.done = True
            item.rdata = prdata
            item.error = pslverr
            item.end_edge = edge
            self.current = None
            self.master_state = "idle"
            self.gap_left = 0
        elif self.master_state == "setup":
            self.master_state = "access"
            self.bus["penable"] = 1
            return
        elif self.master_state == "access":
            return

        if self.master_state == "idle":
            if self.queue and self.gap_left >= self.queue[0].gap:
                item = self.queue.pop(0)
                self.current = item
                item.setup_edge = edge + 1
                self.master_state = "setup"
                self.bus = dict(psel=1, penable=0, pwrite=item.write,
                                paddr=item.address, pwdata=item.data if item.write else 0)
                return
            self.gap_left += 1
            self.bus = dict(psel=0, penable=0, pwrite=0, paddr=0, pwdata=0)

    # TIME
    def advance(self):
        """Run every clk edge up to the next pclk edge, then that pclk edge."""
        pclk_time = PCLK_PERIOD_PS * self.pclk_edges + PCLK_OFFSET_PS
        while (self.clk_edges + 1) * self.clk_period_ps < pclk_time:
            self.clk_edge()
        self.pclk_edge()

    def run(self, pclk_cycles):
        for _ in range(pclk_cycles):
            self.advance()

    def access(self, write, address, data=0, gap=0, limit=5000):
        item = Transaction(write, address, data, gap)
        self.queue.append(item)
        for _ in range(limit):
            if item.done:
                return item
            self.advance()
        raise AssertionError("access to 0x%03x never completed" % address)

    def read(self, address, gap=0):
        return self.access(0, address, 0, gap)

    def write(self, address, data, gap=0):
        return self.access(1, address, data, gap)

    # RESETS
    def pulse_rst(self, start_edge, length):
        self.rst_edges.update(range(start_edge, start_edge + length))

    def pulse_prst(self, start_edge, length):
        self.prst_edges.update(range(start_edge, start_edge + length))

    def wait_configured(self, limit=400):
        for _ in range(limit):
            item = self.read(0x03C)
            if item.rdata == 0:
                return
        raise AssertionError("configuration never landed")


# INTENT CHECKS
def check(condition, text):
    if not condition:
        raise AssertionError(text)


def random_cfg_write(bench):
    rng = bench.rng
    index = rng.randrange(1, 15)
    data = rng.getrandbits(32)
    if index == regs.SECTOR and rng.random() < 0.7:
        acq = rng.randrange(0, 1200)
        search = rng.randrange(0, 2001 - acq)
        data = (data & 0xF800F800) | acq | (search << 16)
    return index * 4, data


def random_access(bench):
    rng = bench.rng
    choice = rng.random()
    gap = rng.choice((0, 0, 0, 1, 2, 5))
    if choice < 0.35:
        address, data = random_cfg_write(bench)
        return bench.write(address, data, gap)
    if choice < 0.45:
        tap = rng.randrange(EQ_TAPS)
        reader = rng.getrandbits(1)
        return bench.write(0x100 + 4 * (16 * reader + tap), rng.getrandbits(32), gap)
    if choice < 0.6:
        return bench.read(4 * rng.randrange(0, 16), gap)
    if choice < 0.65:
        return bench.read(0x100 + 4 * (16 * rng.getrandbits(1) + rng.randrange(EQ_TAPS)), gap)
    if choice < 0.8:
        return bench.read(0x200 + 4 * rng.randrange(4), gap)
    if choice < 0.87:
        return bench.read(0x300 + 4 * (16 * rng.getrandbits(1) + rng.randrange(EQ_TAPS)), gap)
    if choice < 0.92:
        return bench.write(0x210, rng.getrandbits(2), gap)
    address = rng.choice((
        0x040, 0x0FC, 0x001, 0x102, 0x100 + 4 * EQ_TAPS, 0x13C, 0x180, 0x1FC,
        0x214, 0x220, 0x2FC, 0x300 + 4 * EQ_TAPS, 0x380, 0x400, 0x800, 0xFFC,
    ))
    if rng.random() < 0.3:
        return bench.write(rng.choice((0x000, 0x03C, 0x200, 0x20C, 0x300)), 0, gap)
    if rng.random() < 0.3:
        return bench.read(0x210, gap)
    return bench.access(rng.getrandbits(1), address, rng.getrandbits(32), gap)


def directed(bench):
    rng = bench.rng
    bench.run(4)

    # first access after power-up: ID, then clk side refused while configuration is needed
    item = bench.read(0x200)
    check(item.error and item.rdata == 0, "clk-side read before the first landing")
    item = bench.read(0x000)
    check(item.rdata == regs.ID_VALUE and not item.error, "ID read")
    item = bench.read(0x034)
    check(item.rdata == regs.SYNC_THRESHOLD_DEFAULT, "threshold default")
    bench.wait_configured()
    check(bench.model.configured == 1, "configured after the first landing")

    # every configuration word, read back
    written = {}
    for index in range(1, 15):
        address, data = random_cfg_write(bench)
        address = 4 * index
        if index == regs.SECTOR:
            data = 1000 | (1000 << 16)
        check(not bench.write(address, data).error, "write 0x%03x" % address)
        written[index] = data
    for index, data in written.items():
        expected = regs.cfg_word(bench.model.live, index)
        check(bench.read(4 * index).rdata == expected, "read back 0x%03x" % (4 * index))
    for reader in range(2):
        for tap in range(EQ_TAPS):
            address = 0x100 + 4 * (16 * reader + tap)
            data = rng.getrandbits(32)
            bench.write(address, data)
            check(bench.read(address).rdata == data & 0x3FF, "coefficient read back")
    bench.wait_configured()
    check(bench.model.shadow == bench.model.live, "shadows equal the registers after landing")
    check(bench.model.shadow_coef == bench.model.live_coef, "coefficients landed")

    # window limit
    before = regs.cfg_word(bench.model.live, regs.SECTOR)
    item = bench.write(0x008, 1000 | (1001 << 16))
    check(item.error and regs.cfg_word(bench.model.live, regs.SECTOR) == before, "window refused")
    item = bench.write(0x008, 2000)
    check(not item.error, "window of exactly 2000 taken")
    item = bench.write(0x008, 2047 << 16 | 2047)
    check(item.error, "window 4094 refused")

    # read-only, write-only and unmapped
    for address in (0x000, 0x03C, 0x200, 0x204, 0x208, 0x20C, 0x300):
        check(bench.write(address, 0xFFFFFFFF).error, "write to read-only 0x%03x" % address)
    check(bench.read(0x210).error, "read of COMMAND")
    for address in (0x040, 0x002, 0x100 + 4 * EQ_TAPS, 0x140 + 4 * EQ_TAPS, 0x180,
                    0x214, 0x300 + 4 * EQ_TAPS, 0x3C0, 0x400, 0xC00):
        check(bench.read(address).error, "read of unmapped 0x%03x" % address)

    # clk-side reads and commands
    for address in (0x200, 0x204, 0x208, 0x20C, 0x300, 0x340 + 4 * (EQ_TAPS - 1)):
        check(not bench.read(address).error, "clk-side read 0x%03x" % address)
    count = len(bench.commands)
    bench.write(0x210, 3)
    bench.run(3)
    check(len(bench.commands) == count + 1 and bench.commands[-1][1:] == (1, 1), "command pulses")

    # a write during a sector lands when cfg_ok returns
    bench.cfg_ok_hold = 0
    bench.write(0x018, 0x1234)
    bench.write(0x01C, 0x01020304)
    bench.run(40)
    check(bench.model.shadow != bench.model.live and bench.model.cfg_req, "held during the sector")
    check(bench.read(0x03C).rdata & 1, "transfer shown as pending")
    bench.cfg_ok_hold = None
    bench.wait_configured()
    check(bench.model.shadow == bench.model.live, "landed after the sector")

    # clk reset alone, one cycle: configuration needed, then sent again
    edge = bench.clk_edges + 3
    bench.pulse_rst(edge, 1)
    while bench.clk_edges < edge:
        bench.advance()
    check(bench.model.cfg_needed == 1 and bench.model.configured == 0, "rst pulse raises needed")
    bench.wait_configured()
    check(bench.model.shadow == bench.model.live and bench.model.configured, "sent again")

    # pclk reset alone: defaults, carried over when cfg_ok
    bench.cfg_ok_hold = 0
    bench.run(10)
    bench.pulse_prst(bench.pclk_edges + 1, 2)
    bench.run(3)
    item = bench.read(0x200)
    check(item.error, "clk-side access right after prst is refused")
    item = bench.read(0x034)
    check(item.rdata == regs.SYNC_THRESHOLD_DEFAULT, "defaults after prst")
    check(bench.model.shadow["sync_threshold"] != regs.SYNC_THRESHOLD_DEFAULT
          or bench.model.cfg_needed, "clk keeps its shadows during the sector")
    bench.cfg_ok_hold = None
    bench.wait_configured()
    check(bench.model.shadow == regs.default_cfg(), "defaults landed")


def reset_alignment(bench):
    """Resets placed around accesses at every phase of the handshakes."""
    rng = bench.rng
    for trial in range(280):
        bench.cfg_ok_hold = None
        bench.wait_configured()
        kind = trial % 7
        if kind == 0:
            # clk reset of 1 to 4 cycles at 0 to 15 ns after a clk-side read starts
            delay = rng.randrange(0, 16)
            length = rng.choice((1, 1, 2, 3, 4))
            bench.pulse_rst(bench.clk_edges + 6 + delay, length)
            bench.read(0x200 + 4 * rng.randrange(4))
        elif kind == 1:
            # clk reset around a configuration write
            delay = rng.randrange(0, 24)
            bench.pulse_rst(bench.clk_edges + 6 + delay, rng.choice((1, 2, 3)))
            address, data = random_cfg_write(bench)
            bench.write(address, data)
        elif kind == 2:
            # pclk reset at 0 to 5 pclk cycles into a clk-side access, then one in its first cycle after
            delay = rng.randrange(0, 6)
            bench.pulse_prst(bench.pclk_edges + 2 + delay, rng.choice((1, 2, 3)))
            bench.write(0x210, 1)
            bench.run(rng.randrange(0, 8))
        elif kind == 3:
            # pclk reset with a transfer in flight, the master keeping its access across it
            address, data = random_cfg_write(bench)
            bench.cfg_ok_hold = 0
            bench.write(address, data)
            start = bench.pclk_edges + rng.randrange(0, 3)
            bench.pulse_prst(start, rng.choice((1, 2)))
            bench.read(0x004)
            bench.cfg_ok_hold = None
        elif kind == 4:
            # access whose setup is the first cycle after prst ends
            length = rng.choice((1, 2, 4))
            start = bench.pclk_edges + 2
            bench.pulse_prst(start, length)
            while bench.pclk_edges < start + length - 1:
                bench.advance()
            if rng.random() < 0.5:
                bench.read(0x200)
            else:
                bench.write(0x018, rng.getrandbits(16))
        elif kind == 5:
            # pclk reset that falls inside a long clk reset, after a clk-side read
            bench.read(0x204)
            bench.pulse_rst(bench.clk_edges + 2, 80)
            bench.pulse_prst(bench.pclk_edges + 3 + rng.randrange(0, 10), 1)
            bench.run(30)
        else:
            # clk reset that ends on the edge where a request would be taken
            bench.run(3)
            if trial % 2:
                item = Transaction(0, 0x300 + 4 * rng.randrange(EQ_TAPS))
                flag = "acc_req"
            else:
                address, data = random_cfg_write(bench)
                item = Transaction(1, address, data)
                flag = "cfg_req"
            bench.queue.append(item)
            for _ in range(100):
                if getattr(bench.model, flag) or item.done:
                    break
                bench.advance()
            if not item.done:
                length = rng.choice((1, 2, 3))
                bench.pulse_rst(bench.clk_edges + 4 - length, length)
            for _ in range(5000):
                if item.done:
                    break
                bench.advance()
            check(item.done, "access around a clk reset never completed")


def background(bench, pclk_cycles):
    rng = bench.rng
    end = bench.pclk_edges + pclk_cycles
    next_rst = bench.clk_edges + rng.randrange(2000, 6000)
    next_prst = bench.pclk_edges + rng.randrange(600, 2000)
    next_sector = bench.clk_edges + rng.randrange(100, 400)
    while bench.pclk_edges < end:
        if bench.clk_edges >= next_sector:
            bench.cfg_ok = 1 - bench.cfg_ok
            span = rng.randrange(300, 3000) if bench.cfg_ok == 0 else rng.randrange(30, 600)
            next_sector = bench.clk_edges + span
        if bench.clk_edges >= next_rst:
            bench.pulse_rst(bench.clk_edges + 1, rng.choice((1, 1, 2, 3, 7, 40, 300)))
            next_rst = bench.clk_edges + rng.randrange(2000, 8000)
        if bench.pclk_edges >= next_prst:
            bench.pulse_prst(bench.pclk_edges + 1, rng.choice((1, 1, 2, 5, 30)))
            next_prst = bench.pclk_edges + rng.randrange(600, 2500)
        random_access(bench)


def write_vectors(bench, folder):
    os.makedirs(folder, exist_ok=True)
    # the pclk stimulus list holds one more entry, for the edge after the last
    files = (
        ("clk_stim.hex", bench.clk_stim),
        ("clk_exp.hex", bench.clk_exp),
        ("pclk_stim.hex", [pack_pclk(stim) for stim in bench.pclk_stim]),
        ("pclk_exp.hex", bench.pclk_exp),
    )
    for name, lines in files:
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines))
            handle.write("\n")
    with open(os.path.join(folder, "counts.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(bench.clk_exp), len(bench.pclk_exp)))


def pack_pclk(stim):
    packer = Packer()
    for name in ("prst", "psel", "penable", "pwrite"):
        packer.add(stim[name], 1)
    packer.add(stim["paddr"], 12)
    packer.add(stim["pwdata"], 32)
    return packer.hex()


REQUIRED = (
    "landing in the first cycle after rst",
    "clk-side access in the first cycle after rst",
    "rst while a transfer waits",
    "rst after a landing, before pclk saw it",
    "rst after an access executed, before pclk saw it",
    "rst while an access waits",
    "transfer held by cfg_ok",
    "one-cycle rst pulse",
    "access taken from its access phase",
    "access in the first cycle after prst",
    "clk-side access in the first cycle after prst",
    "write during a transfer in flight",
    "prst during a transfer",
    "prst during a clk-side access",
    "prst inside a clk reset",
)


def main():
    folder = sys.argv[1]
    pclk_cycles = int(sys.argv[2]) if len(sys.argv) > 2 else 30000
    clk_period_ps = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    bench = Bench(SEED, clk_period_ps)
    directed(bench)
    reset_alignment(bench)
    background(bench, pclk_cycles)
    bench.run(20)

    # the last clk edges before the end time belong to the run as well
    end_time = PCLK_PERIOD_PS * bench.pclk_edges + PCLK_OFFSET_PS
    while (bench.clk_edges + 1) * bench.clk_period_ps < end_time:
        bench.clk_edge()
    write_vectors(bench, folder)
    for name in sorted(bench.coverage):
        print("%-50s %d" % (name, bench.coverage[name]))
    missing = [name for name in REQUIRED if name not in bench.coverage]
    if missing:
        print("not covered: " + ", ".join(missing))
        return 1
    print("%d clk cycles, %d pclk cycles" % (len(bench.clk_exp), len(bench.pclk_exp)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
