# ============================================================================
# test_model.py : checks of the reference model and its vectors
# ============================================================================

from __future__ import annotations

import random
import tempfile
import unittest
from pathlib import Path

import gen_cases
from mxu_model import (
    CTRL_APPLY, DEPTH_LIMIT, DEPTH_MULTI, DEPTH_TILE_LSB, ENTRIES, ENTRY_MASK,
    ENTRY_WIDTH, ERR_ALL, ERR_DEPTH, ERR_OP, ERR_TILE, LANES, MASK32, OP_ACC,
    METAL, METAL_LSB, OP_READ, OP_RESERVED, OP_ZERO, REG_CONFIG, REG_CTRL,
    REG_ERRCLR, REG_MU, REG_Q, REG_QINV, REG_REVISION, REG_STATUS, RELEASE,
    STATUS_APPLIED, SUM_WIDTH, TILE_ACT_EDGE, TILE_OUTPUT_EDGE, MxuTile,
    SabalMxu, barrett, barrett_mu, modulus_constants, montgomery_product,
    montgomery_qinv,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ============================================================================
# Moduli and operands
# ============================================================================

MODULI = [
    (1 << 30) + 3,
    (1 << 30) + 7,
    0x40000F01,
    0x5A5A5A5B,
    0x78000001,
    (1 << 31) - 19,
    (1 << 31) - 1,
]

ZEROS = (0, 0, 0, 0)


def random_modulus(rng: random.Random) -> int:
    return rng.randrange((1 << 30) + 1, 1 << 31, 2)


def applied_model(q: int = (1 << 31) - 1) -> SabalMxu:
    model = SabalMxu(ENTRIES)
    q, qinv, mu = modulus_constants(q)
    model.write(REG_Q, q)
    model.write(REG_QINV, qinv)
    model.write(REG_MU, mu)
    model.write(REG_CTRL, CTRL_APPLY)
    return model


def expected_row(q: int, products: list[tuple]) -> tuple[int, ...]:
    """Row of a tile by plain modular arithmetic: sum of a*b*2^-32 mod q."""
    r_inverse = pow(1 << 32, -1, q)
    return tuple(sum(a * b[j] for a, b in products) * r_inverse % q
                 for j in range(LANES))


# ============================================================================
# Montgomery product
# ============================================================================


class MontgomeryTest(unittest.TestCase):

    def check_product(self, a, b, q):
        qinv = montgomery_qinv(q)
        u = montgomery_product(a, b, q, qinv)
        m = ((a * b) & MASK32) * qinv & MASK32
        self.assertEqual(u << 32, a * b + m * q, (a, b, q))
        self.assertLess(u, 2 * q, (a, b, q))
        self.assertEqual(u % q, a * b * pow(1 << 32, -1, q) % q, (a, b, q))

    def test_product_below_q(self):
        rng = random.Random(1)
        for q in MODULI + [random_modulus(rng) for _ in range(8)]:
            edges = [0, 1, 2, q // 2, q - 2, q - 1]
            for a in edges:
                for b in edges:
                    self.check_product(a, b, q)
            for _ in range(2000):
                self.check_product(rng.randrange(q), rng.randrange(q), q)

    def test_all_ones_needs_33_bits(self):
        q = (1 << 31) - 1
        u = montgomery_product(MASK32, MASK32, q, montgomery_qinv(q))
        self.assertEqual(u, (1 << 32) + (1 << 30) - 2)
        self.assertLess(u, 1 << SUM_WIDTH)

    def test_any_inputs_below_2_33(self):
        rng = random.Random(2)
        cases = [(MASK32, MASK32, MASK32, MASK32), (MASK32, MASK32, MASK32, 1)]
        for _ in range(5000):
            cases.append(tuple(rng.getrandbits(32) for _ in range(4)))
        for a, b, q, qinv in cases:
            self.assertLess(montgomery_product(a, b, q, qinv), 1 << SUM_WIDTH)

    def test_carry_term_from_low_half(self):
        q = (1 << 31) - 1
        qinv = montgomery_qinv(q)
        self.assertEqual(montgomery_product(0, 5, q, qinv), 0)
        self.assertEqual(montgomery_product(1 << 16, 1 << 16, q, qinv), 1)
        self.assertEqual(montgomery_product(1, 1, q, qinv),
                         ((qinv * q) >> 32) + 1)


# ============================================================================
# Constants and Barrett readout
# ============================================================================


class ConstantsTest(unittest.TestCase):

    def test_qinv(self):
        for q in MODULI + [3, MASK32]:
            self.assertEqual(q * montgomery_qinv(q) % (1 << 32), MASK32)
        with self.assertRaises(ValueError):
            montgomery_qinv(1 << 30)

    def test_mu_fits_15_bits(self):
        for q in MODULI:
            mu = barrett_mu(q)
            self.assertEqual(mu, (1 << 45) // q)
            self.assertTrue((1 << 14) <= mu < (1 << 15), hex(q))
        self.assertEqual(barrett_mu((1 << 30) + 3), 0x7FFF)
        self.assertEqual(barrett_mu((1 << 31) - 1), 0x4000)

    def test_valid_modulus_range(self):
        for q in (1 << 30, (1 << 30) + 1 - 2, 1 << 31, (1 << 31) + 1, 0x60000000):
            with self.assertRaises(ValueError):
                modulus_constants(q)

    def test_depth_bound(self):
        q = (1 << 31) - 1
        self.assertLess(DEPTH_LIMIT * (2 * q - 1), 1 << ENTRY_WIDTH)
        self.assertGreaterEqual(DEPTH_LIMIT * (2 * (q + 2) - 1), 1 << ENTRY_WIDTH)


class BarrettTest(unittest.TestCase):

    def check_readout(self, x, q):
        self.assertEqual(barrett(x, q, barrett_mu(q)), x % q, (hex(x), hex(q)))

    def test_readout_edges(self):
        top = (1 << ENTRY_WIDTH) - 1
        for q in MODULI:
            edges = [0, 1, q - 1, q, q + 1, 2 * q - 1, 2 * q, 3 * q - 1, 3 * q,
                     top, top - 1, DEPTH_LIMIT * (2 * q - 1)]
            edges += [k * (1 << 29) + d for k in (1, 2, 0x7FFF) for d in (-1, 0, 1)]
            edges += [top // q * q + d for d in (-1, 0, 1)]
            for x in edges:
                self.check_readout(x, q)

    def test_readout_random(self):
        rng = random.Random(3)
        for q in MODULI + [random_modulus(rng) for _ in range(8)]:
            for _ in range(3000):
                self.check_readout(rng.getrandbits(ENTRY_WIDTH), q)


# ============================================================================
# Depth guard
# ============================================================================


class DepthGuardTest(unittest.TestCase):

    def setUp(self):
        self.q = (1 << 31) - 1
        self.model = applied_model(self.q)
        self.rng = random.Random(4)
        self.products = {}

    def accumulate(self, tile, count, expect_error=0):
        for _ in range(count):
            a = tuple(self.rng.randrange(self.q) for _ in range(LANES))
            b = tuple(self.rng.randrange(self.q) for _ in range(LANES))
            outcome = self.model.command(OP_ACC, tile, 0, 0, a, b)
            self.assertEqual(outcome.error, expect_error)
            if not outcome.refused:
                for row in range(LANES):
                    self.products.setdefault((tile, row), []).append((a[row], b))

    def read(self, tile, row):
        outcome = self.model.command(OP_READ, tile, row, 0, ZEROS, ZEROS)
        expected = expected_row(self.q, self.products.pop((tile, row), []))
        self.assertEqual(outcome.lanes, expected)

    def zero(self, tile):
        self.model.command(OP_ZERO, tile, 0, 0, ZEROS, ZEROS)
        for row in range(LANES):
            self.products.pop((tile, row), None)

    def refused_all_ones(self, tile):
        outcome = self.model.command(OP_ACC, tile, 0, 0, (MASK32,) * 4,
                                     (MASK32,) * 4)
        self.assertEqual(outcome.error, ERR_DEPTH)

    def test_limit_with_reads_and_zeros(self):
        guarded = 3
        self.accumulate(guarded, 100)
        self.zero(guarded)

        # ACCs with READs and ZEROs of other tiles between them
        for step in range(DEPTH_LIMIT - 1):
            self.accumulate(guarded, 1)
            if step % 97 == 0:
                self.accumulate(5, 1)
                self.read(5, step % LANES)
            if step % 301 == 0:
                self.accumulate(6, 2)
                self.zero(6)
                self.read(6, step % LANES)
            if step in (1000, 1001, 1002, 2000):
                self.read(guarded, step % LANES)
        self.assertEqual(self.model.depth[guarded], DEPTH_LIMIT - 1)

        # 4096 accepted, 4097 refused
        self.read(guarded, 0)
        self.read(guarded, 1)
        self.accumulate(guarded, 1)
        self.refused_all_ones(guarded)
        self.assertEqual(self.model.status(),
                         STATUS_APPLIED | ERR_DEPTH | guarded << DEPTH_TILE_LSB)

        # Two rows read, count held
        self.read(guarded, 2)
        self.read(guarded, 3)
        self.refused_all_ones(guarded)
        self.assertTrue(self.model.status() & DEPTH_MULTI)

        # Remaining rows read, count cleared
        self.read(guarded, 0)
        self.read(guarded, 1)
        self.assertEqual(self.model.depth[guarded], 0)
        self.accumulate(guarded, 1)
        for row in range(LANES):
            self.read(guarded, row)

    def test_zero_clears_count_at_limit(self):
        self.accumulate(1, DEPTH_LIMIT)
        self.accumulate(1, 1, expect_error=ERR_DEPTH)
        self.zero(1)
        self.accumulate(1, 1)
        self.read(1, 2)

    def test_acc_clears_rows_read(self):
        self.accumulate(2, 10)
        for row in (0, 1, 2):
            self.read(2, row)
        self.accumulate(2, 1)
        self.read(2, 3)
        self.assertEqual(self.model.depth[2], 11)
        self.assertEqual(self.model.rows_read[2], 0b1000)


# ============================================================================
# Depth error log
# ============================================================================


class DepthLogTest(unittest.TestCase):

    def setUp(self):
        self.model = applied_model()
        self.first = 3
        self.second = ENTRIES - 2
        for tile in (self.first, self.second):
            self.model.depth[tile] = DEPTH_LIMIT

    def refuse(self, tile):
        outcome = self.model.command(OP_ACC, tile, 0, 0, ZEROS, ZEROS)
        self.assertEqual(outcome.error, ERR_DEPTH)

    def assert_status(self, tile=None, multi=False, errors=ERR_DEPTH):
        expected = STATUS_APPLIED | errors
        if tile is not None:
            expected |= tile << DEPTH_TILE_LSB | (DEPTH_MULTI if multi else 0)
        self.assertEqual(self.model.read(REG_STATUS), expected)

    def test_fields_zero_without_depth_error(self):
        self.assert_status(errors=0)
        self.model.command(OP_RESERVED, self.first, 0, 0, ZEROS, ZEROS)
        self.model.command(OP_ACC, ENTRIES, 0, 0, ZEROS, ZEROS)
        self.assert_status(errors=ERR_OP | ERR_TILE)

    def test_first_refusal_logs_its_tile(self):
        self.refuse(self.first)
        self.assert_status(self.first)

    def test_later_refusals_set_multi(self):
        self.refuse(self.first)
        self.refuse(self.first)
        self.assert_status(self.first, multi=True)
        self.refuse(self.second)
        self.assert_status(self.first, multi=True)

    def test_other_errors_leave_multi(self):
        self.refuse(self.second)
        self.model.command(OP_RESERVED, self.first, 0, 0, ZEROS, ZEROS)
        self.model.command(OP_ACC, ENTRIES, 0, 0, ZEROS, ZEROS)
        self.assert_status(self.second, errors=ERR_ALL)

    def test_depth_clear_clears_log(self):
        self.refuse(self.first)
        self.refuse(self.second)
        self.model.write(REG_ERRCLR, ERR_DEPTH)
        self.assert_status(errors=0)

        # The next refusal starts a new log
        self.refuse(self.second)
        self.assert_status(self.second)
        self.refuse(self.first)
        self.assert_status(self.second, multi=True)

    def test_other_clears_keep_log(self):
        self.refuse(self.first)
        self.refuse(self.first)
        self.model.command(OP_RESERVED, 0, 0, 0, ZEROS, ZEROS)
        self.model.write(REG_ERRCLR, ERR_OP | ERR_TILE | ~ERR_ALL & MASK32)
        self.assert_status(self.first, multi=True)

    def test_apply_keeps_log(self):
        self.refuse(self.second)
        self.model.write(REG_CTRL, CTRL_APPLY)
        self.assert_status(self.second)
        self.assertEqual(self.model.depth, [0] * ENTRIES)

    def test_core_reset_clears_log(self):
        self.refuse(self.first)
        self.refuse(self.second)
        self.model.core_reset()
        self.assertEqual(self.model.read(REG_STATUS), 0)
        self.assertEqual(self.model.depth, [0] * ENTRIES)
        with self.assertRaises(RuntimeError):
            self.model.command(OP_ACC, self.first, 0, 0, ZEROS, ZEROS)

        # Applied again, the tile accepts ACCs and a refusal logs anew
        self.model.write(REG_CTRL, CTRL_APPLY)
        self.model.command(OP_ACC, self.first, 0, 0, ZEROS, ZEROS)
        self.model.depth[self.second] = DEPTH_LIMIT
        self.refuse(self.second)
        self.assert_status(self.second)

    def test_register_reset_keeps_log(self):
        self.refuse(self.first)
        self.refuse(self.second)
        before = self.model.read(REG_STATUS)
        self.model.register_reset()
        self.assertEqual(self.model.read(REG_STATUS), before)
        self.assertEqual(self.model.read(REG_Q), (1 << 31) - 1)

    def test_every_tile_code_fits_the_field(self):
        for tile in range(ENTRIES):
            model = applied_model()
            model.depth[tile] = DEPTH_LIMIT
            model.command(OP_ACC, tile, 0, 0, ZEROS, ZEROS)
            status = model.read(REG_STATUS)
            self.assertEqual(status >> DEPTH_TILE_LSB & 0xF, tile)
            self.assertEqual(status & ~(0x1F << DEPTH_TILE_LSB | ERR_ALL | 0x3), 0)


# ============================================================================
# Commands, errors and registers
# ============================================================================


class CommandTest(unittest.TestCase):

    def setUp(self):
        self.model = applied_model()
        self.row = (3, 5, 7, 11)
        self.column = (13, 17, 19, 23)
        self.model.command(OP_ACC, 0, 0, 0, self.row, self.column)
        self.sums = [list(entries) for entries in self.model.accumulators[0]]

    def assert_untouched(self):
        self.assertEqual(self.model.accumulators[0], self.sums)
        self.assertEqual(self.model.depth[0], 1)

    def test_reserved_code(self):
        for tile in (0, 8, 15):
            outcome = self.model.command(OP_RESERVED, tile, 0, 0, self.row,
                                         self.column)
            self.assertEqual(outcome.error, ERR_OP)
        self.assert_untouched()
        self.assertEqual(self.model.status(), STATUS_APPLIED | ERR_OP)

    def test_tile_at_and_above_entries(self):
        for tile in range(ENTRIES, 16):
            for op in (OP_ACC, OP_READ, OP_ZERO):
                outcome = self.model.command(op, tile, 0, 0, self.row,
                                             self.column)
                self.assertEqual(outcome.error, ERR_TILE)
                self.assertIsNone(outcome.lanes)
        self.assert_untouched()
        self.assertEqual(self.model.status(), STATUS_APPLIED | ERR_TILE)

    def test_tile_error_before_depth(self):
        self.model.depth[0] = DEPTH_LIMIT
        outcome = self.model.command(OP_ACC, ENTRIES, 0, 0, self.row, self.column)
        self.assertEqual(outcome.error, ERR_TILE)
        self.assertEqual(self.model.errors, ERR_TILE)

    def test_error_clear_selects_bits(self):
        self.model.command(OP_RESERVED, 0, 0, 0, ZEROS, ZEROS)
        self.model.command(OP_ACC, 9, 0, 0, ZEROS, ZEROS)
        self.model.errors |= ERR_DEPTH

        self.model.write(REG_ERRCLR, 0x3 | ~ERR_ALL & MASK32)
        self.assertEqual(self.model.read(REG_STATUS), STATUS_APPLIED | ERR_ALL)
        self.model.write(REG_ERRCLR, ERR_OP)
        self.assertEqual(self.model.read(REG_STATUS),
                         STATUS_APPLIED | ERR_DEPTH | ERR_TILE)
        self.model.write(REG_ERRCLR, ERR_DEPTH | ERR_TILE)
        self.assertEqual(self.model.read(REG_STATUS), STATUS_APPLIED)
        self.assert_untouched()

    def test_read_clears_row(self):
        first = self.model.command(OP_READ, 0, 0, 0x2A, ZEROS, ZEROS)
        second = self.model.command(OP_READ, 0, 0, 0x15, ZEROS, ZEROS)
        self.assertEqual(first.tag, 0x2A)
        self.assertEqual(first.lanes, expected_row((1 << 31) - 1,
                                                   [(self.row[0], self.column)]))
        self.assertEqual(second.tag, 0x15)
        self.assertEqual(second.lanes, ZEROS)

    def test_zero_clears_tile(self):
        self.model.command(OP_ZERO, 0, 2, 0, self.row, self.column)
        for row in range(LANES):
            outcome = self.model.command(OP_READ, 0, row, 0, ZEROS, ZEROS)
            self.assertEqual(outcome.lanes, ZEROS)

    def test_field_widths(self):
        for fields in ((4, 0, 0, 0), (0, 16, 0, 0), (0, 0, 4, 0), (0, 0, 0, 64)):
            with self.assertRaises(ValueError):
                self.model.command(*fields, ZEROS, ZEROS)
        with self.assertRaises(ValueError):
            self.model.command(OP_ACC, 0, 0, 0, (1 << 32, 0, 0, 0), ZEROS)

    def test_nothing_accepted_before_apply(self):
        with self.assertRaises(RuntimeError):
            SabalMxu(ENTRIES).command(OP_ACC, 0, 0, 0, ZEROS, ZEROS)


class RegisterTest(unittest.TestCase):

    def test_register_reads(self):
        model = SabalMxu(ENTRIES)
        self.assertEqual(model.read(REG_CONFIG), ENTRIES)
        self.assertEqual(model.read(REG_STATUS), 0)
        model.write(REG_MU, 0xABCD1234)
        self.assertEqual(model.read(REG_MU), 0x1234)
        model.write(REG_Q, 0x87654321)
        self.assertEqual(model.read(REG_Q), 0x87654321)
        model.write(REG_CTRL, 0x2)
        model.write(0xF, MASK32)
        for address in [REG_CTRL, REG_ERRCLR] + list(range(8, 16)):
            self.assertEqual(model.read(address), 0)
        self.assertEqual(model.read(REG_STATUS), 0)

    def test_revision(self):
        model = SabalMxu(ENTRIES)
        self.assertEqual(REG_REVISION, 7)
        self.assertEqual((RELEASE, METAL, METAL_LSB), (0x22, 1, 8))
        self.assertEqual(model.read(REG_REVISION), 0x00000122)

        # Writes to read-only and unused addresses change nothing
        for data in (MASK32, 0, ~0x122 & MASK32):
            model.write(REG_REVISION, data)
            self.assertEqual(model.read(REG_REVISION), 0x00000122)
        for address in range(8, 16):
            model.write(address, MASK32)
        for address in range(8, 16):
            self.assertEqual(model.read(address), 0, address)
        self.assertEqual(model.read(REG_CONFIG), ENTRIES)

        # Constant through an apply and both resets
        model = applied_model()
        model.core_reset()
        model.register_reset()
        self.assertEqual(model.read(REG_REVISION), 0x00000122)
        self.assertEqual(SabalMxu(4).read(REG_REVISION), 0x00000122)

    def test_apply_needs_staged_constants(self):
        model = SabalMxu(ENTRIES)
        model.write(REG_Q, (1 << 31) - 1)
        with self.assertRaises(RuntimeError):
            model.write(REG_CTRL, CTRL_APPLY)

    def test_apply_clears_and_switches_modulus(self):
        model = applied_model((1 << 31) - 1)
        for tile in range(ENTRIES):
            model.command(OP_ACC, tile, 0, 0, (5, 6, 7, 8), (9, 10, 11, 12))
        model.command(OP_RESERVED, 0, 0, 0, ZEROS, ZEROS)

        q, qinv, mu = modulus_constants((1 << 30) + 3)
        model.write(REG_Q, q)
        model.write(REG_QINV, qinv)
        model.write(REG_MU, mu)
        self.assertEqual(model.q, (1 << 31) - 1)
        model.write(REG_CTRL, CTRL_APPLY)

        self.assertEqual((model.q, model.qinv, model.mu), (q, qinv, mu))
        self.assertEqual(model.depth, [0] * ENTRIES)
        self.assertEqual(model.read(REG_STATUS), STATUS_APPLIED | ERR_OP)
        for tile in range(ENTRIES):
            outcome = model.command(OP_READ, tile, 0, 0, ZEROS, ZEROS)
            self.assertEqual(outcome.lanes, ZEROS)

        model.command(OP_ACC, 1, 0, 0, (5, 6, 7, 8), (9, 10, 11, 12))
        outcome = model.command(OP_READ, 1, 3, 0, ZEROS, ZEROS)
        self.assertEqual(outcome.lanes, expected_row(q, [(8, (9, 10, 11, 12))]))


# ============================================================================
# Tile model
# ============================================================================


def loaded_tile(q: int = (1 << 31) - 1, entries: int = 16) -> MxuTile:
    tile = MxuTile(entries)
    tile.edge(1, in_load=1, in_a=q, in_b=montgomery_qinv(q))
    settle(tile)
    return tile


def settle(tile: MxuTile, rst_n: int = 1) -> None:
    for _ in range(TILE_OUTPUT_EDGE + 1):
        tile.edge(rst_n)


class TileTest(unittest.TestCase):

    def setUp(self):
        self.q = (1 << 31) - 1
        self.qinv = montgomery_qinv(self.q)
        self.tile = loaded_tile(self.q)

    def acc(self, entry, a, b, rst_n=1):
        self.tile.edge(rst_n, in_acc=1, in_entry=entry, in_a=a, in_b=b)
        return montgomery_product(a, b, self.q, self.qinv)

    def read_value(self, entry):
        self.tile.edge(1, in_read=1, in_entry=entry)
        settle(self.tile)
        read = self.tile.reads[-1]
        self.assertTrue(read.reached)
        return read.value

    def test_entries_cleared_by_load(self):
        for entry in range(16):
            self.assertEqual(self.read_value(entry), 0)
        self.assertEqual((self.tile.q, self.tile.qinv), (self.q, self.qinv))

    def test_out_data_at_eleventh_edge(self):
        u = self.acc(3, 12345, 67890)
        outputs = [self.tile.edge(1, in_read=1, in_entry=3)]
        outputs += [self.tile.edge(1) for _ in range(TILE_OUTPUT_EDGE)]
        self.assertEqual(outputs[:TILE_OUTPUT_EDGE], [None] * TILE_OUTPUT_EDGE)
        self.assertEqual(outputs[TILE_OUTPUT_EDGE], u)

        # Held between READs and through a reset
        for rst_n in [1] * 20 + [0] * 6 + [1] * 20:
            self.assertEqual(self.tile.edge(rst_n), u)
        self.assertEqual(self.read_value(3), 0)

    def test_commands_to_one_entry_in_consecutive_cycles(self):
        first = self.acc(5, 7, 9)
        second = self.acc(5, 11, 13)
        self.tile.edge(1, in_read=1, in_entry=5)
        third = self.acc(5, 17, 19)
        self.tile.edge(1, in_read=1, in_entry=5)
        self.tile.edge(1, in_zero=1, in_entry=5)
        self.tile.edge(1, in_read=1, in_entry=5)
        settle(self.tile)
        values = [read.value for read in self.tile.reads]
        self.assertEqual(values, [first + second, third, 0])

    def test_read_then_acc_to_another_entry(self):
        u = self.acc(1, 3, 5)
        self.tile.edge(1, in_read=1, in_entry=1)
        v = self.acc(2, 7, 11)
        settle(self.tile)
        self.assertEqual(self.tile.reads[-1].value, u)
        self.assertEqual(self.read_value(2), v)

    def test_accumulation_wraps_at_44_bits(self):
        u = montgomery_product(MASK32, MASK32, self.q, self.qinv)
        count = (1 << ENTRY_WIDTH) // u + 2
        for _ in range(count):
            self.acc(7, MASK32, MASK32)
        self.assertEqual(self.read_value(7), count * u & ENTRY_MASK)
        self.assertLess(self.read_value(7), count * u)

    def test_reset_at_each_stage_of_a_read(self):
        for stage in range(TILE_OUTPUT_EDGE + 1):
            u = self.acc(4, 100 + stage, 200)
            settle(self.tile)
            before = self.tile.out_data
            levels = [0 if cycle == stage else 1
                      for cycle in range(TILE_OUTPUT_EDGE + 2)]
            self.tile.edge(levels[0], in_read=1, in_entry=4)
            for level in levels[1:]:
                self.tile.edge(level)
            reached = self.tile.reads[-1].reached
            after = self.tile.out_data
            left = self.read_value(4)

            self.assertEqual(reached, stage == TILE_OUTPUT_EDGE, stage)
            self.assertEqual(after, u if reached else before, stage)
            self.assertEqual(left, 0 if stage >= TILE_ACT_EDGE else u, stage)

    def test_reset_drops_acc_and_zero_before_s10(self):
        for stage, kept in ((0, False), (1, False), (9, False), (10, True), (11, True)):
            base = self.acc(6, 1, 2)
            settle(self.tile)
            u = self.acc(6, 3, 4, rst_n=0 if stage == 0 else 1)
            for cycle in range(1, TILE_OUTPUT_EDGE + 2):
                self.tile.edge(0 if cycle == stage else 1)
            self.assertEqual(self.read_value(6), base + u if kept else base, stage)

            self.acc(6, 5, 6)
            settle(self.tile)
            self.tile.edge(0 if stage == 0 else 1, in_zero=1, in_entry=6)
            for cycle in range(1, TILE_OUTPUT_EDGE + 2):
                self.tile.edge(0 if cycle == stage else 1)
            self.assertEqual(self.read_value(6) == 0, kept, stage)

    def test_load_dropped_after_copy(self):
        u = self.acc(9, 5, 6)
        settle(self.tile)
        q = (1 << 30) + 3
        self.tile.edge(1, in_load=1, in_a=q, in_b=montgomery_qinv(q))
        self.tile.edge(1)
        self.tile.edge(0)
        settle(self.tile)
        self.assertEqual(self.tile.q, q)

        v = montgomery_product(5, 6, q, montgomery_qinv(q))
        self.tile.edge(1, in_acc=1, in_entry=9, in_a=5, in_b=6)
        self.assertEqual(self.read_value(9), u + v)

    def test_load_dropped_at_s0(self):
        q = (1 << 30) + 3
        self.tile.edge(0, in_load=1, in_a=q, in_b=montgomery_qinv(q))
        settle(self.tile)
        self.assertEqual(self.tile.q, self.q)

    def test_undefined_outcomes(self):
        q = (1 << 30) + 3
        tile = loaded_tile(self.q)
        tile.edge(1, in_load=1, in_a=q, in_b=montgomery_qinv(q))
        with self.assertRaises(RuntimeError):
            tile.edge(0)

        tile = loaded_tile(self.q)
        tile.edge(1, in_acc=1, in_entry=0, in_a=1, in_b=1)
        for _ in range(4):
            tile.edge(1)
        tile.edge(1, in_load=1, in_a=q, in_b=montgomery_qinv(q))
        with self.assertRaises(RuntimeError):
            settle(tile)

        with self.assertRaises(ValueError):
            self.tile.edge(1, in_acc=1, in_read=1)
        with self.assertRaises(ValueError):
            self.tile.edge(1, in_entry=16)
        with self.assertRaises(ValueError):
            self.tile.edge(2)
        with self.assertRaises(ValueError):
            self.tile.edge(1, in_a=1 << 32)

    def test_unknown_before_load_and_first_read(self):
        tile = MxuTile(16)
        self.assertIsNone(tile.edge(1, in_read=1, in_entry=0))
        settle(tile)
        self.assertTrue(tile.reads[0].reached)
        self.assertIsNone(tile.reads[0].value)

    def test_grid_agrees_with_block_model(self):
        rng = random.Random(6)
        q = 0x78000001
        block = applied_model(q)
        grid = [[loaded_tile(q, ENTRIES) for _ in range(LANES)] for _ in range(LANES)]

        results = []
        for _ in range(600):
            tile_index = rng.randrange(ENTRIES)
            pick = rng.random()
            a = tuple(rng.randrange(q) for _ in range(LANES))
            b = tuple(rng.randrange(q) for _ in range(LANES))
            if pick < 0.6:
                block.command(OP_ACC, tile_index, 0, 0, a, b)
                for i in range(LANES):
                    for j in range(LANES):
                        grid[i][j].edge(1, in_acc=1, in_entry=tile_index, in_a=a[i], in_b=b[j])
            elif pick < 0.9:
                row = rng.randrange(LANES)
                results.append(block.command(OP_READ, tile_index, row, 0, a, b).lanes)
                for i in range(LANES):
                    for j in range(LANES):
                        grid[i][j].edge(1, in_read=int(i == row), in_entry=tile_index)
                results[-1] = (row, results[-1])
            else:
                block.command(OP_ZERO, tile_index, 0, 0, a, b)
                for i in range(LANES):
                    for j in range(LANES):
                        grid[i][j].edge(1, in_zero=1, in_entry=tile_index)
        for row in grid:
            for tile in row:
                settle(tile)

        taken = [[0] * LANES for _ in range(LANES)]
        for row, lanes in results:
            for j in range(LANES):
                read = grid[row][j].reads[taken[row][j]]
                taken[row][j] += 1
                self.assertEqual(barrett(read.value, q, barrett_mu(q)), lanes[j])


# ============================================================================
# Generated vectors
# ============================================================================


class VectorTest(unittest.TestCase):

    def setUp(self):
        self.entries = gen_cases.package_entries()

    def test_committed_cases_are_current(self):
        names = sorted(path.name for path in CASES.glob("*.*"))
        with tempfile.TemporaryDirectory() as scratch:
            fresh = gen_cases.generate(Path(scratch), self.entries)
            self.assertEqual(names, sorted(path.name for path in fresh))
            for path in fresh:
                self.assertEqual((CASES / path.name).read_text(),
                                 path.read_text(), path.name)

    def test_replay_gives_expected_lines(self):
        for name in gen_cases.CASES:
            vec = (CASES / f"{name}.vec").read_text().splitlines()
            exp = (CASES / f"{name}.exp").read_text().splitlines()
            self.assertTrue(vec[0].startswith(gen_cases.HEADER))
            self.assertTrue(exp[0].startswith(gen_cases.HEADER))
            results = [line for line in exp if not line.startswith("#")]
            self.assertEqual(gen_cases.replay(vec, self.entries), results, name)

    def test_workload_stream(self):
        lines = (CASES / "workload.vec").read_text().splitlines()
        items = [line.split() for line in lines if not line.startswith("#")]
        commands = [item for item in items if item[0] == "C"]
        first = items.index(commands[0])
        stream = items[first:first + DEPTH_LIMIT]
        self.assertTrue(all(item[:2] == ["C", "0"] for item in stream))

        longest = run = 1
        for previous, item in zip(stream, stream[1:]):
            run = run + 1 if item[2] == previous[2] else 1
            longest = max(longest, run)
        self.assertGreaterEqual(longest, 64)

        reads = [item for item in commands if item[1] == "1"]
        self.assertEqual(len(reads), 4 * self.entries)
        self.assertEqual(reads, items[items.index(reads[0]):][:len(reads)])

    def test_tile_replay_gives_expected_lines(self):
        for name in gen_cases.TILE_CASES:
            vec = (CASES / f"{name}.vec").read_text().splitlines()
            exp = (CASES / f"{name}.exp").read_text().splitlines()
            self.assertTrue(vec[0].startswith(gen_cases.HEADER))
            self.assertTrue(exp[0].startswith(gen_cases.HEADER))
            results = [line for line in exp if not line.startswith("#")]
            reads = [line for line in vec if line.split()[1:2] == ["R"]]
            self.assertEqual(len(results), len(reads), name)
            self.assertEqual(gen_cases.replay_tile(vec, self.entries), results, name)

    def test_tile_workload_stream(self):
        lines = (CASES / "tile_workload.vec").read_text().splitlines()
        items = [line.split() for line in lines if not line.startswith("#")]
        load = items[0]
        self.assertEqual(load[:2], ["1", "L"])
        q = int(load[2], 16)

        # Longest run of ACCs in consecutive cycles, operands below q
        stream = items[1:1 + gen_cases.TILE_WORKLOAD_ACCS]
        self.assertGreaterEqual(len(stream), 4096)
        self.assertTrue(all(item[:2] == ["1", "A"] for item in stream))
        self.assertTrue(all(int(value, 16) < q for item in stream for value in item[3:]))

        entries = [item[2] for item in stream]
        same = sum(1 for x, y in zip(entries, entries[1:]) if x == y)
        alternating = sum(1 for x, y, z in zip(entries, entries[1:], entries[2:])
                          if x == z != y)
        self.assertGreater(same, 1000)
        self.assertGreater(alternating, 500)

        reads = items[1 + len(stream):1 + len(stream) + self.entries]
        self.assertEqual(reads, [["1", "R", f"{entry:x}"] for entry in range(self.entries)])
        exp = (CASES / "tile_workload.exp").read_text().splitlines()
        self.assertTrue(all(line.startswith("R ") for line in exp[3:]))


if __name__ == "__main__":
    unittest.main()
