# ============================================================================
# mxu_model.py : Sabal-MXU transaction-level reference model
# ============================================================================

from __future__ import annotations

from dataclasses import dataclass

# ============================================================================
# Sizes and codes
# ============================================================================

ENTRIES        = 8
LANES          = 4
ENTRY_WIDTH    = 44
RESIDUE_WIDTH  = 32
SUM_WIDTH      = 33
DEPTH_LIMIT    = 4096
TILE_CODES     = 16

MASK32         = (1 << RESIDUE_WIDTH) - 1
ENTRY_MASK     = (1 << ENTRY_WIDTH) - 1

OP_ACC         = 0
OP_READ        = 1
OP_ZERO        = 2
OP_RESERVED    = 3

# Register addresses
REG_Q          = 0x0
REG_QINV       = 0x1
REG_MU         = 0x2
REG_CTRL       = 0x3
REG_STATUS     = 0x4
REG_ERRCLR     = 0x5
REG_CONFIG     = 0x6
REG_REVISION   = 0x7

# STATUS bits
STATUS_BUSY    = 1 << 0
STATUS_APPLIED = 1 << 1
ERR_DEPTH      = 1 << 2
ERR_OP         = 1 << 3
ERR_TILE       = 1 << 4
ERR_ALL        = ERR_DEPTH | ERR_OP | ERR_TILE
DEPTH_TILE_LSB = 8
DEPTH_MULTI    = 1 << 12

# REVISION fields
RELEASE        = 0x22
METAL          = 0x1
METAL_LSB      = 8

CTRL_APPLY     = 1 << 0
MU_MASK        = 0xFFFF

# ============================================================================
# Arithmetic
# ============================================================================


def montgomery_product(a: int, b: int, q: int, qinv: int) -> int:
    """Tile product U for 32-bit a, b under the constants Q and QINV."""
    product = a * b
    low = product & MASK32
    m = (low * qinv) & MASK32

    # The low half of T + m*q is zero for a correct QINV, so its carry is
    # taken as (T mod 2^32 != 0). The hardware uses that term for any QINV.
    carry = 1 if low != 0 else 0
    return (product >> 32) + ((m * q) >> 32) + carry


def barrett(x: int, q: int, mu: int) -> int:
    """Readout of a 44-bit entry x under Q and MU[15:0]."""
    estimate = ((x >> 29) * mu) >> 16
    remainder = (x - estimate * q) % (1 << SUM_WIDTH)

    # Two conditional subtractions, compared on 33 bits
    if remainder >= q:
        remainder -= q
    if remainder >= q:
        remainder -= q
    return remainder & MASK32


def montgomery_qinv(q: int) -> int:
    """QINV = -q^-1 mod 2^32 for odd q."""
    if q % 2 == 0:
        raise ValueError(f"modulus {q:#x} is even")
    return -pow(q, -1, 1 << 32) % (1 << 32)


def barrett_mu(q: int) -> int:
    """MU = floor(2^45 / q)."""
    return (1 << 45) // q


def modulus_constants(q: int) -> tuple[int, int, int]:
    """Register values (Q, QINV, MU) for a valid modulus."""
    if not (1 << 30) < q < (1 << 31) or q % 2 == 0:
        raise ValueError(f"modulus {q:#x} is not odd in (2^30, 2^31)")
    return q, montgomery_qinv(q), barrett_mu(q)


# ============================================================================
# Command outcome
# ============================================================================


@dataclass(frozen=True)
class Outcome:
    """Result of one offered command: error is the STATUS bit of a refusal."""

    error: int = 0
    tag: int | None = None
    lanes: tuple[int, ...] | None = None

    @property
    def refused(self) -> bool:
        return self.error != 0


# ============================================================================
# Block model
# ============================================================================


class SabalMxu:
    """Register port and command interface of one Sabal-MXU, in command order.

    Timing is not modelled. Every command acts on the entries in the order
    it was accepted, an APPLY or error clear takes effect between the
    commands it falls between, and BUSY therefore always reads 0.
    """

    def __init__(self, entries: int = ENTRIES):
        if not 4 <= entries <= 16:
            raise ValueError(f"ENTRIES = {entries} is outside 4..16")
        self.entries = entries

        # Staging registers have no reset; None stands for an unknown value.
        self.staged_q: int | None = None
        self.staged_qinv: int | None = None
        self.staged_mu: int | None = None

        # Applied constants
        self.q: int | None = None
        self.qinv: int | None = None
        self.mu: int | None = None
        self.applied = False
        self.errors = 0

        # Depth error log: first refused tile, and later refusals
        self.depth_tile = 0
        self.depth_multi = False

        # Accumulators and depth guard
        self.accumulators = [[[0] * LANES for _ in range(LANES)]
                             for _ in range(entries)]
        self.depth = [0] * entries
        self.rows_read = [0] * entries

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address: int, data: int) -> None:
        _check_field("reg_addr", address, 4)
        _check_field("reg_wdata", data, 32)

        if address == REG_Q:
            self.staged_q = data
        elif address == REG_QINV:
            self.staged_qinv = data
        elif address == REG_MU:
            self.staged_mu = data & MU_MASK
        elif address == REG_CTRL:
            if data & CTRL_APPLY:
                self.apply()
        elif address == REG_ERRCLR:
            self.clear_errors(data & ERR_ALL)

    def read(self, address: int) -> int | None:
        _check_field("reg_addr", address, 4)

        if address == REG_Q:
            return self.staged_q
        if address == REG_QINV:
            return self.staged_qinv
        if address == REG_MU:
            return self.staged_mu
        if address == REG_STATUS:
            return self.status()
        if address == REG_CONFIG:
            return self.entries & 0x1F
        if address == REG_REVISION:
            return METAL << METAL_LSB | RELEASE
        return 0

    def status(self) -> int:
        applied = STATUS_APPLIED if self.applied else 0
        multi = DEPTH_MULTI if self.depth_multi else 0
        return applied | self.errors | self.depth_tile << DEPTH_TILE_LSB | multi

    def apply(self) -> None:
        staged = (self.staged_q, self.staged_qinv, self.staged_mu)
        if None in staged:
            raise RuntimeError("APPLY with a staging register never written")
        self.q, self.qinv, self.mu = staged

        for tile in range(self.entries):
            self._clear_tile(tile)
        self.applied = True

    def clear_errors(self, mask: int) -> None:
        self.errors &= ~mask
        if mask & ERR_DEPTH:
            self.depth_tile = 0
            self.depth_multi = False

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self) -> None:
        """rst_n: the modulus must be applied again before any command."""
        self.applied = False
        self.errors = 0
        self.depth_tile = 0
        self.depth_multi = False
        self.depth = [0] * self.entries
        self.rows_read = [0] * self.entries

    def register_reset(self) -> None:
        """reg_rst_n: BUSY and a held write are its only state, and neither
        is modelled, so staging, constants and STATUS are all kept."""

    # ------------------------------------------------------------------------
    # Command interface
    # ------------------------------------------------------------------------

    def command(self, op: int, tile: int, row: int, tag: int,
                a: list[int] | tuple[int, ...],
                b: list[int] | tuple[int, ...]) -> Outcome:
        _check_field("cmd_op", op, 2)
        _check_field("cmd_tile", tile, 4)
        _check_field("cmd_row", row, 2)
        _check_field("cmd_tag", tag, 6)
        if len(a) != LANES or len(b) != LANES:
            raise ValueError("opa_data and opb_data carry four lanes each")
        for value in (*a, *b):
            _check_field("operand", value, 32)

        # cmd_ready stays low until the first APPLY, so nothing is accepted.
        if not self.applied:
            raise RuntimeError("command offered before a modulus was applied")

        # Refusals
        error = 0
        if op == OP_RESERVED:
            error = ERR_OP
        elif tile >= self.entries:
            error = ERR_TILE
        elif op == OP_ACC and self.depth[tile] == DEPTH_LIMIT:
            error = ERR_DEPTH
        if error:
            if error == ERR_DEPTH:
                self._log_depth_refusal(tile)
            self.errors |= error
            return Outcome(error=error)

        if op == OP_ACC:
            self._accumulate(tile, a, b)
            return Outcome()
        if op == OP_READ:
            return Outcome(tag=tag, lanes=self._read_row(tile, row))
        self._clear_tile(tile)
        return Outcome()

    def _log_depth_refusal(self, tile) -> None:
        if self.errors & ERR_DEPTH:
            self.depth_multi = True
        else:
            self.depth_tile = tile

    def _accumulate(self, tile, a, b) -> None:
        entries = self.accumulators[tile]
        for i in range(LANES):
            for j in range(LANES):
                product = montgomery_product(a[i], b[j], self.q, self.qinv)
                entries[i][j] = (entries[i][j] + product) & ENTRY_MASK

        self.depth[tile] += 1
        self.rows_read[tile] = 0

    def _read_row(self, tile, row) -> tuple[int, ...]:
        entries = self.accumulators[tile][row]
        lanes = tuple(barrett(x, self.q, self.mu) for x in entries)
        entries[:] = [0] * LANES

        # Depth count clears once all four rows are read with no ACC between
        self.rows_read[tile] |= 1 << row
        if self.rows_read[tile] == (1 << LANES) - 1:
            self.depth[tile] = 0
            self.rows_read[tile] = 0
        return lanes

    def _clear_tile(self, tile) -> None:
        self.accumulators[tile] = [[0] * LANES for _ in range(LANES)]
        self.depth[tile] = 0
        self.rows_read[tile] = 0


# ============================================================================
# Tile model
# ============================================================================

# Edges after the edge that samples a command at the tile's ports
TILE_COPY_EDGE   = 1
TILE_ACT_EDGE    = 10
TILE_OUTPUT_EDGE = 11

TILE_ACC  = "ACC"
TILE_READ = "READ"
TILE_ZERO = "ZERO"
TILE_LOAD = "LOAD"


@dataclass
class TileRead:
    """A READ sampled at the tile's ports and what it gave on out_data."""

    edge: int
    entry: int
    reached: bool | None = None
    value: int | None = None


@dataclass
class _TileCommand:
    kind: str
    edge: int
    entry: int
    a: int
    b: int
    u: int | None = None
    read: TileRead | None = None
    acting: bool = True
    captured: int | None = None


class MxuTile:
    """Ports of one hardened tile, one rising edge of clk at a time.

    edge() takes the inputs sampled at an edge and returns out_data after
    it, None while it is unknown. A command acts on its entry at the 10th
    edge after the one that samples it when rst_n is high at that edge and
    the nine after it. A READ then reaches out_data at the 11th edge if
    rst_n was also high at the 10th. Entries, q and q' have no reset.

    A LOAD whose S1 edge alone sees the reset, and an ACC in flight while
    q and q' change, have no defined outcome and raise RuntimeError.
    """

    def __init__(self, entries: int = ENTRIES):
        if not 1 <= entries <= 16:
            raise ValueError(f"ENTRIES = {entries} is outside 1..16")
        self.entries = entries
        self.entry_bits = max(1, (entries - 1).bit_length())
        self.cycle = 0

        self.q: int | None = None
        self.qinv: int | None = None
        self.constants_edge = 0
        self.values: list[int | None] = [None] * entries
        self.out_data: int | None = None
        self.reads: list[TileRead] = []
        self._flight: list[_TileCommand] = []

    def edge(self, rst_n: int, in_acc: int = 0, in_read: int = 0,
             in_zero: int = 0, in_load: int = 0, in_entry: int = 0,
             in_a: int = 0, in_b: int = 0) -> int | None:
        for name, value in (("rst_n", rst_n), ("in_acc", in_acc),
                            ("in_read", in_read), ("in_zero", in_zero),
                            ("in_load", in_load)):
            _check_field(name, value, 1)
        _check_field("in_entry", in_entry, self.entry_bits)
        _check_field("in_a", in_a, RESIDUE_WIDTH)
        _check_field("in_b", in_b, RESIDUE_WIDTH)
        if in_acc + in_read + in_zero + in_load > 1:
            raise ValueError("more than one command valid in one cycle")

        self.cycle += 1
        now = self.cycle

        for command in self._flight:
            if now - command.edge == TILE_COPY_EDGE and command.kind == TILE_LOAD:
                if not rst_n:
                    raise RuntimeError(f"LOAD sampled at edge {command.edge} meets a "
                                       f"reset at its S1 edge alone")
                self.q, self.qinv = command.a, command.b
                self.constants_edge = now

        for command in self._flight:
            age = now - command.edge
            if age == TILE_OUTPUT_EDGE and command.read is not None:
                self._output(command)
            elif age == TILE_ACT_EDGE and command.acting:
                self._act(command)

        if not rst_n:
            for command in self._flight:
                age = now - command.edge
                if age < TILE_ACT_EDGE:
                    command.acting = False
                if age <= TILE_ACT_EDGE and command.read is not None:
                    command.read.reached = False
        self._flight = [command for command in self._flight
                        if now - command.edge < TILE_OUTPUT_EDGE]

        if rst_n and (in_acc or in_read or in_zero or in_load):
            self._sample(now, in_acc, in_read, in_zero, in_entry, in_a, in_b)
        elif in_read:
            self.reads.append(TileRead(now, in_entry, reached=False))
        return self.out_data

    def _sample(self, now, in_acc, in_read, in_zero, in_entry, in_a, in_b):
        kind = (TILE_ACC if in_acc else TILE_READ if in_read
                else TILE_ZERO if in_zero else TILE_LOAD)
        if kind != TILE_LOAD and in_entry >= self.entries:
            raise ValueError(f"in_entry = {in_entry} is not below ENTRIES")

        command = _TileCommand(kind, now, in_entry, in_a, in_b)
        if kind == TILE_ACC and self.q is not None:
            command.u = montgomery_product(in_a, in_b, self.q, self.qinv)
        elif kind == TILE_READ:
            command.read = TileRead(now, in_entry)
            self.reads.append(command.read)
        self._flight.append(command)

    def _act(self, command: _TileCommand) -> None:
        values = self.values
        entry = command.entry
        if command.kind == TILE_ACC:
            if self.constants_edge > command.edge:
                raise RuntimeError(f"ACC sampled at edge {command.edge} is in flight "
                                   f"while q and q' change at edge {self.constants_edge}")
            if values[entry] is None or command.u is None:
                values[entry] = None
            else:
                values[entry] = (values[entry] + command.u) & ENTRY_MASK
        elif command.kind == TILE_READ:
            command.captured = values[entry]
            values[entry] = 0
        elif command.kind == TILE_ZERO:
            values[entry] = 0
        else:
            self.values = [0] * self.entries

    def _output(self, command: _TileCommand) -> None:
        read = command.read
        if read.reached is False:
            return
        read.reached = True
        read.value = command.captured
        self.out_data = command.captured


def _check_field(name: str, value: int, width: int) -> None:
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
