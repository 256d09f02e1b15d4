from dataclasses import dataclass, field

OKAY = 0
SLVERR = 2

ID_VALUE = 0x4D44_5044

TABLE_BASE = 0x1000
TABLE_STRIDE = 0x800
TABLE_END = 0x3000
REF_SNAPSHOT_BASE = 0x3000
FB_SNAPSHOT_BASE = 0x3400
SNAPSHOT_END = 0x3800

# STATUS BITS
BUSY = 0
INIT_DONE = 1
SNAPSHOT_VALID = 2
CAPTURE_DONE = 8
ADAPT_DONE = 9
NO_LOCK = 10
TIMEOUT = 11
FB_RESET = 12
ABORTED = 13
TABLES_CHANGED = 14

EVENT_MASK = 0x7F00

# CONTROL BITS
AUTO = 0
MUTE = 1

# COMMAND BITS
CAPTURE = 0
ADAPT = 1
ABORT = 2


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    reset: int
    writable: int          # bits a write stores
    clear_on_one: int = 0  # bits a written one clears
    read_only: bool = False
    write_only: bool = False


REGISTERS = [
    Register("ID", 0x0000, ID_VALUE, 0, read_only=True),
    Register("CONFIG", 0x0004, 0, 0, read_only=True),
    Register("CONTROL", 0x0008, 0, 0x0000_0003),
    Register("COMMAND", 0x000C, 0, 0x0000_0007, write_only=True),
    Register("STATUS", 0x0010, 0, 0, clear_on_one=EVENT_MASK),
    Register("IRQ_ENABLE", 0x0014, 0, EVENT_MASK),
    Register("LOOP_GAIN", 0x0018, 0x4000_0000, 0xFFFF_FFFF),
    Register("MU_SHIFT", 0x001C, 24, 0x0000_001F),
    Register("THRESHOLD", 0x0020, 96, 0x0000_01FF),
    Register("CORR_LAG", 0x0024, 0, 0, read_only=True),
    Register("CORR_COUNTS", 0x0028, 0, 0, read_only=True),
    Register("ROT_INC0", 0x002C, 405, 0x0000_01FF),
    Register("ROT_INC1", 0x0030, 0, 0x0000_01FF),
    Register("ROT_INC2", 0x0034, 107, 0x0000_01FF),
    Register("UNDERFLOW", 0x0038, 0, 0),
]

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

# Registers held in the control domain
STORED = ["CONTROL", "IRQ_ENABLE", "LOOP_GAIN", "MU_SHIFT", "THRESHOLD", "ROT_INC0", "ROT_INC1", "ROT_INC2"]


def strobe_mask(wstrb):
    mask = 0
    for byte in range(4):
        if (wstrb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def field_bits(value, bits):
    return value & ((1 << bits) - 1)


# ADDRESS CLASSES
def is_register_address(address):
    return (address & 0xFFFC) in BY_ADDRESS


def is_memory_address(address):
    """Table or snapshot region, which takes part in the one-access ordering."""
    return TABLE_BASE <= (address & 0xFFFF) < SNAPSHOT_END


def table_tap(address):
    return ((address & 0xFFFF) - TABLE_BASE) // TABLE_STRIDE


def goes_to_core(address, write, taps):
    """True when an access is handed to the core, False when it answers SLVERR at once."""
    address &= 0xFFFF
    if TABLE_BASE <= address < TABLE_END:
        return table_tap(address) < taps
    if REF_SNAPSHOT_BASE <= address < SNAPSHOT_END:
        return not write
    return False


@dataclass
class CoreStatus:
    busy: bool = False
    init_done: bool = False
    snapshot_valid: bool = False
    corr_lag: int = 0
    corr_real: int = 0
    corr_imag: int = 0
    underflow: tuple = (0, 0, 0)
    command_in_flight: bool = False
    raising: int = 0               # event bits that this control edge sets


@dataclass
class RegisterFile:
    taps: int = 3
    values: dict = field(default_factory=lambda: {name: BY_NAME[name].reset for name in STORED})
    events: int = 0
    command_toggle: int = 0
    command: tuple = (0, 0, 0)    # capture, adapt, abort as last sent

    def reset_values(self):
        """Read value of every register after reset, with the core idle."""
        saved = (self.values, self.events)
        self.reset()
        values = {register.name: self.read_value(register.address, CoreStatus())[0] for register in REGISTERS}
        self.values, self.events = saved
        return values

    def reset(self):
        self.values = {name: BY_NAME[name].reset for name in STORED}
        self.events = 0
        self.command_toggle = 0
        self.command = (0, 0, 0)

    # READ
    def read_value(self, address, core):
        """Value and response of a register read, from the state in the cycle before the handshake."""
        address &= 0xFFFC
        register = BY_ADDRESS.get(address)
        if register is None:
            return 0, SLVERR
        name = register.name
        if name == "ID":
            return ID_VALUE, OKAY
        if name == "CONFIG":
            return self.taps & 0xF, OKAY
        if name == "COMMAND":
            return 0, OKAY
        if name == "STATUS":
            live = int(core.busy) | (int(core.init_done) << INIT_DONE) | (int(core.snapshot_valid) << SNAPSHOT_VALID)
            return live | self.events | core.raising, OKAY
        if name == "CORR_LAG":
            return core.corr_lag & 0x3F, OKAY
        if name == "CORR_COUNTS":
            return (field_bits(core.corr_real, 10) << 16) | field_bits(core.corr_imag, 10), OKAY
        if name == "UNDERFLOW":
            counts = core.underflow
            return (counts[0] & 0xFF) | ((counts[1] & 0xFF) << 8) | ((counts[2] & 0xFF) << 16), OKAY
        return self.values[name], OKAY

    # WRITE
    def command_response(self, wdata, wstrb, core):
        """Response of a COMMAND write and the command sent, or None when nothing is sent."""
        bits = wdata & 0x7 if wstrb & 1 else 0
        if bits == 0:
            return OKAY, None
        abort = (bits >> ABORT) & 1
        capture = (bits >> CAPTURE) & 1 and not abort
        adapt = (bits >> ADAPT) & 1 and not capture and not abort
        if core.command_in_flight or not core.init_done:
            return SLVERR, None
        if (capture or adapt) and core.busy:
            return SLVERR, None
        if adapt and not core.snapshot_valid:
            return SLVERR, None
        if (capture or adapt) and self.muted():
            return SLVERR, None
        return OKAY, (int(capture), int(adapt), int(abort))

    def write(self, address, wdata, wstrb, core):
        """Applies a register write at its handshake edge and returns (response, effects).

        effects holds "command" (capture, adapt, abort) when a command is sent and
        "underflow_clear" when the counts are cleared.
        """
        address &= 0xFFFC
        register = BY_ADDRESS.get(address)
        effects = {}
        if register is None or register.read_only:
            return SLVERR, effects
        mask = strobe_mask(wstrb)
        name = register.name
        if name == "COMMAND":
            response, command = self.command_response(wdata, wstrb, core)
            if command is not None:
                self.command_toggle ^= 1
                self.command = command
                effects["command"] = command
            return response, effects
        if name == "STATUS":
            self.events &= ~(wdata & mask & EVENT_MASK)
            return OKAY, effects
        if name == "UNDERFLOW":
            if wstrb:
                effects["underflow_clear"] = True
            return OKAY, effects
        keep = self.values[name] & ~mask
        self.values[name] = (keep | (wdata & mask)) & register.writable
        return OKAY, effects

    # EVENTS AND INTERRUPT
    def raise_events(self, event_bits):
        """Sets STATUS event bits (mask of bits 8 to 14); applied after a clear at the same edge."""
        self.events |= event_bits & EVENT_MASK

    def muted(self):
        return (self.values["CONTROL"] >> MUTE) & 1

    def irq(self):
        return int(bool(self.events & self.values["IRQ_ENABLE"] & EVENT_MASK))

    # OUTPUTS TO THE CORE
    def configuration(self):
        loop_gain = self.values["LOOP_GAIN"]
        return {
            "auto": (self.values["CONTROL"] >> AUTO) & 1,
            "mute": self.muted(),
            "loop_gain_i": loop_gain >> 16,
            "loop_gain_q": loop_gain & 0xFFFF,
            "mu_shift": self.values["MU_SHIFT"],
            "threshold": self.values["THRESHOLD"],
            "rot_inc": (self.values["ROT_INC0"], self.values["ROT_INC1"], self.values["ROT_INC2"]),
        }


# AXI TIMING
#
# Edges are numbered by the control cycle that they end: edge t is the end of ctrl_clk cycle t.
# A master that raises a valid in cycle v is seen by the slave at edge v.

def ready_edge(valid_cycle, free_cycle=0):
    """Edge at which the slave raises awready/wready or arready.

    valid_cycle is the cycle in which the channel's valids are all high (for writes the later
    of awvalid and wvalid). free_cycle is the first cycle in which the slave may accept the
    request: the cycle after the channel's previous response handshake, and for a table or
    snapshot address the cycle after the response valid of the other channel's memory access rose.
    When a memory write and a memory read could be raised at the same edge, only the write is
    raised, and the read then waits for memory_free_cycle of the write's response.
    """
    return max(valid_cycle, free_cycle)


def handshake_edge(valid_cycle, free_cycle=0):
    """Handshake edge h: ready is high for exactly the one cycle after it is raised."""
    return ready_edge(valid_cycle, free_cycle) + 1


def register_response_edge(h):
    """Edge at which bvalid or rvalid rises for a register access or an access that answers SLVERR
    without going to the core. The write takes effect at h, and a read returns the value held in
    cycle h (the cycle before edge h)."""
    return h + 1


def request_edge(h):
    """Edge at which host_req_toggle changes for a table or snapshot access that goes to the core."""
    return h


def memory_response_edge(ack_core_edge, ctrl_offset):
    """Edge at which bvalid or rvalid rises for an access that went to the core.

    ack_core_edge is the core_clk edge at which host_ack_toggle changes, and ctrl edge t
    coincides with core edge 2 t + ctrl_offset. The toggle is sampled at ctrl edges, so the
    response rises at the first ctrl edge strictly after the acknowledge.
    """
    t = (ack_core_edge - ctrl_offset) // 2 + 1
    return t


def memory_free_cycle(response_edge):
    """First cycle in which the other channel may take a table or snapshot address."""
    return response_edge + 1


def response_handshake_edge(response_edge, ready_cycle):
    """Edge at which bvalid/rvalid is taken: the valid is high from cycle response_edge + 1."""
    return max(response_edge + 1, ready_cycle)


def channel_free_cycle(response_handshake):
    """First cycle in which the same channel may raise its ready again."""
    return response_handshake + 1
