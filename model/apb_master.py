import random
from collections import deque
from dataclasses import dataclass, field

IDLE_INPUTS = {
    "apb_psel": 0,
    "apb_penable": 0,
    "apb_pwrite": 0,
    "apb_paddr": 0,
    "apb_pwdata": 0,
}


@dataclass
class Transfer:
    write: bool
    address: int
    data: int = 0
    tag: str = ""
    on_done: object = None
    rdata: int = 0
    error: int = 0
    start: int = -1          # pclk edge of the setup phase
    end: int = -1            # pclk edge that completed it
    aborted: bool = False


@dataclass
class Wait:
    until: object            # callable, evaluated at each pclk edge
    tag: str = ""


@dataclass
class Call:
    action: object           # callable, run once when reached
    tag: str = ""


@dataclass
class ApbMaster:
    """APB master that reacts to pready, one transfer at a time, with back-to-back transfers.
    A read drives random PWDATA, which the completer must ignore."""

    seed: int = 0
    timeout: int = 400
    queue: deque = field(default_factory=deque)
    done: list = field(default_factory=list)
    current: object = None
    phase: str = "idle"
    waited: int = 0

    def __post_init__(self):
        self.random = random.Random(self.seed)

    # PROGRAM
    def write(self, address, data, tag="", on_done=None):
        self.queue.append(Transfer(True, address, data & 0xFFFFFFFF, tag, on_done))

    def read(self, address, tag="", on_done=None):
        self.queue.append(Transfer(False, address, 0, tag, on_done))

    def wait_until(self, until, tag=""):
        self.queue.append(Wait(until, tag))

    def call(self, action, tag=""):
        self.queue.append(Call(action, tag))

    def abort(self, edge):
        """Presetn dropped: the bus is reset with the block, so the transfer in flight is lost."""
        if isinstance(self.current, Transfer):
            self.current.aborted = True
            self.current.end = edge
            self.done.append(self.current)
            self.current = None
        self.phase = "idle"
        self.waited = 0

    # EDGE
    def sample(self, edge, outputs):
        """Outputs as they stand at pclk edge `edge`, before the edge updates them."""
        if self.phase == "setup":
            self.phase = "access"
            self.waited = 0
            return
        if self.phase != "access":
            return
        if outputs["apb_pready"]:
            transfer = self.current
            transfer.rdata = outputs["apb_prdata"]
            transfer.error = outputs["apb_pslverr"]
            transfer.end = edge
            self.done.append(transfer)
            self.current = None
            self.phase = "idle"
            if transfer.on_done is not None:
                transfer.on_done(transfer)
            return
        self.waited += 1
        if self.waited > self.timeout:
            raise RuntimeError(f"APB {transfer_name(self.current)} got no pready in {self.timeout} pclk cycles")

    def drive(self, edge, in_reset):
        """Inputs for pclk edge `edge`, applied at the falling edge before it."""
        if self.phase == "access":
            return self.bus(self.current, 1)
        if in_reset:
            return dict(IDLE_INPUTS)

        # NEXT ITEM
        while self.queue:
            item = self.queue[0]
            if isinstance(item, Call):
                self.queue.popleft()
                item.action()
                continue
            if isinstance(item, Wait):
                if not item.until():
                    return dict(IDLE_INPUTS)
                self.queue.popleft()
                continue
            self.queue.popleft()
            item.start = edge
            if not item.write:
                item.data = self.random.getrandbits(32)
            self.current = item
            self.phase = "setup"
            return self.bus(item, 0)
        return dict(IDLE_INPUTS)

    @staticmethod
    def bus(transfer, enable):
        return {
            "apb_psel": 1,
            "apb_penable": enable,
            "apb_pwrite": int(transfer.write),
            "apb_paddr": transfer.address,
            "apb_pwdata": transfer.data,
        }


def transfer_name(transfer):
    kind = "write" if transfer.write else "read"
    return f"{kind} 0x{transfer.address:03X} {transfer.tag}".strip()
