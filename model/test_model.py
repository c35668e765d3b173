import os
import sys

import pytest


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eq_model
from eq_model import (CMD, COUNTS, CTRL, DFE_SNAP_BASE, INIT, LOCK, MSE_LEVELS, RESTORE, SNAP_BASE, SNAPSHOT, TAP_BASE,
                      TRIAL, UPDATE)
from eq_model import DISP, LIMITS, STEP
from gen_cases import ACQUIRE, LANES, SPIKE_TAP, TAPS, Case


class Recorder:
    """Taps every port A read and every decision of the core."""

    def __init__(self, monkeypatch):
        self.reads = []
        self.used = {}
        self.slots = {}
        self.decisions = {}
        read_tap = eq_model.Core.read_tap
        start_slot = eq_model.Core.start_slot
        decide = eq_model.Core.decide
        recorder = self

        def traced_read(core, c, lane, j):
            action = core.action
            slot = core.slot_at.get(c - 1 - lane - j)
            count = len(core.writes.get(c + 3, ()))
            read_tap(core, c, lane, j)
            written = core.writes.get(c + 3, ())[count:]
            value = core.snap[lane][j] if action is not None and action.kind == RESTORE else core.live[lane][j]
            recorder.reads.append((c, lane, j, value, action, written[0][3] if written else None))
            if slot is not None:
                recorder.used[(slot.n, 6 * lane + j)] = value

        def traced_start(core, c):
            start_slot(core, c)
            recorder.slots[core.next_n - 1] = c

        def traced_decide(core, symbol):
            decide(core, symbol)
            recorder.decisions[symbol.n] = (symbol.E, core.actions.get(symbol.E + 8))

        monkeypatch.setattr(eq_model.Core, "read_tap", traced_read)
        monkeypatch.setattr(eq_model.Core, "start_slot", traced_start)
        monkeypatch.setattr(eq_model.Core, "decide", traced_decide)


def started_case(name, config=ACQUIRE, full=True):
    case = Case(name, seed=13)
    case.release_resets(config, full)
    return case


def test_slot_grid_and_fifo():
    case = Case("grid", seed=1)
    case.tick(4)
    case.reg_rst_n = 1
    case.tick(12)
    case.release_core(full=False)
    edge0 = case.line

    # captured at core edges 3 and 4: both in the FIFO before edge 6
    case.pattern = lambda line: line - edge0 in (3, 4, 11, 12, 13 + 6, 14 + 6)
    case.tick(60)
    core_cycles = [out["cycle"] - edge0 - 1 for out in case.model.outputs]

    # the pair captured at 11 and 12 misses boundary 12, the last pair fills slot 24
    assert core_cycles == [6 + 12 + LANES, 18 + 12 + LANES, 24 + 12 + LANES]

    # five samples on consecutive clocks overflow the 4-entry FIFO once
    start = case.line
    case.pattern = lambda line: start <= line < start + 9
    case.tick(12)
    assert case.core.drops == 3 and case.core.overflow


def test_update_rule_per_tap(monkeypatch):
    recorder = Recorder(monkeypatch)
    config = dict(ACQUIRE)
    config[CTRL] = 0x1A
    config[eq_model.STEP] = 0x0808_0808
    case = started_case("update", config, full=False)
    start = case.line
    skipped = range(start + 1200, start + 1206)
    case.pattern = lambda line: line >= start and (line - start) % 3 == 0 and line not in skipped
    case.tick(2400)

    updates = {}
    for c, lane, j, value, action, written in recorder.reads:
        if action is not None and action.kind == UPDATE:
            updates.setdefault(action.m, {})[6 * lane + j] = (value, written)
    edges = {n: E for n, (E, _) in recorder.decisions.items()}
    checked_back_to_back = checked_idle = 0
    for n, P in recorder.slots.items():
        if n < 20 or (n, TAPS - 1) not in recorder.used:
            continue
        for k in range(TAPS):
            read_edge = P + 1 + k // 6 + k % 6
            carried = [m for m in updates if edges[m] + 14 <= read_edge]
            expected = updates[max(carried)][k][1]
            assert recorder.used[(n, k)] == expected, (n, k)
        m = n - 4
        if m in updates and P - recorder.slots[m] == 24:
            for k in range(TAPS):
                old, new = updates[m][k]
                carries = k // 6 + k % 6 >= LANES + 1
                assert recorder.used[(n, k)] == (new if carries else old)
            checked_back_to_back += 1
        if m in updates and P - recorder.slots[m] == 30:
            checked_idle += 1
    assert checked_back_to_back > 100 and checked_idle >= 1


def test_hand_computed_symbol():
    config = dict(ACQUIRE)
    config[CTRL] = 0x11
    case = started_case("hand", config, full=False)
    case.tick(40)
    writes = [case.window(TAP_BASE + 4 * 12, (12345 & 0xFFFF) | ((-2000 & 0xFFFF) << 16)),
              case.window(TAP_BASE + 4 * 13, 8192 << 16)]
    case.tick_to(case.axi_free + 4)
    assert [op.resp for op in writes] == [eq_model.OKAY, eq_model.OKAY]
    samples = [(0, 0)] * 60
    samples[9] = (100, -40)
    samples[8] = (-5, 211)
    samples[29] = (511, 0)
    feed = iter(samples)
    case.stream.next = lambda: next(feed)
    case.full_rate()
    case.tick(3 * 60)
    outputs = case.model.outputs
    assert outputs[10]["y"] == (-140, -179) and outputs[10]["h"] == (-3, -3)
    assert outputs[20]["y"] == (1540, -250) and outputs[20]["h"] == (15, -4)


def test_snapshot_restore_init_and_skip(monkeypatch):
    recorder = Recorder(monkeypatch)
    config = dict(ACQUIRE)
    config[COUNTS] = 0x0040_0040
    case = started_case("actions", config)
    case.wait_mode(LOCK, 3000)
    case.run_symbols(8)

    # SNAPSHOT: each snapshot word takes the live value read in its window
    snapshot = [r for r in recorder.reads if r[4] is not None and r[4].kind == SNAPSHOT]
    assert len(snapshot) == 6 * LANES
    for c, lane, j, value, action, written in snapshot:
        assert written == value
    assert case.core.snap_valid

    # RESTORE of a written snapshot, forced after a freeze
    case.write(CTRL, 0x11)

    # lock_enter 0, so that the trial cannot end in LOCK
    case.write(MSE_LEVELS, 0x0030_0000)
    case.run_symbols(10)
    case.stop_samples()
    case.tick(60)
    pattern = [((k + 1) * 64, -(k + 1) * 32) for k in range(TAPS)]
    for k in range(TAPS):
        case.window(SNAP_BASE + 4 * k, eq_model.pack_complex(pattern[k]))
    case.window(DFE_SNAP_BASE, eq_model.pack_complex((300, -200)))
    case.tick_to(case.axi_free + 4)
    case.write(CTRL, 0x10)
    case.write(CMD, 0x2)
    case.full_rate()
    case.wait_mode(TRIAL, 200)
    restored = max(n for n, (E, action) in recorder.decisions.items() if action is not None and action.kind == RESTORE)
    case.tick(14)
    assert [case.core.live[k // 6][k % 6] for k in range(TAPS)] == pattern
    assert case.core.b[0] == (300, -200)
    window = [r for r in recorder.reads if r[4] is not None and r[4].kind == RESTORE]
    assert all(value == pattern[6 * lane + j] for c, lane, j, value, action, written in window)

    # skip rule: errors of symbols read before the restore are dropped
    case.run_symbols(15)
    E_m = recorder.decisions[restored][0]
    for n in range(restored + 1, restored + 12):
        action = recorder.decisions[n][1]
        late = recorder.slots[n] + 1 >= E_m + 14
        assert (action is not None) == late, n

    # INIT after the trial runs out: the centre spike and zeros come back
    case.wait_mode(eq_model.BLIND, 400)
    case.tick(14)
    spike = [(16384, 0) if k == SPIKE_TAP else (0, 0) for k in range(TAPS)]
    assert [case.core.live[k // 6][k % 6] for k in range(TAPS)] == spike
    assert case.core.b == [(0, 0)] * 8
    init = [r for r in recorder.reads if r[4] is not None and r[4].kind == INIT and r[4].m is not None]
    assert init and all(written == spike[6 * lane + j] for c, lane, j, value, action, written in init)


# acquisition against the input level

def acquire(level_db, config, jitter):
    case = Case("level", seed=3, level_db=level_db)
    case.release_resets(config, full=not jitter)
    if jitter:
        case.jittered(seed=21, late=0.04)
    return case


def test_acquisition_at_nominal_level_converges():
    case = acquire(0.0, ACQUIRE, jitter=True)
    case.wait_mode(LOCK, 3000)
    case.run_symbols(1000)
    assert case.core.mse_acc >> 6 < 16


# The two tests below fail on the current design and stand as the listed misses
# acquire_low_lock and acquire_high_mse. Strict marking makes a fix fail here until the
# marks are taken off.

@pytest.mark.xfail(strict=True, reason="listed miss acquire_low_lock")
def test_acquisition_6db_below_nominal_locks():
    config = dict(ACQUIRE)
    config[STEP] = 0x080B_0E0F
    config[DISP] = 0x1000_0A00
    case = acquire(-6.0, config, jitter=False)
    case.wait_mode(LOCK, 9000)


@pytest.mark.xfail(strict=True, reason="listed miss acquire_high_mse")
def test_acquisition_3db_above_nominal_converges():
    config = dict(ACQUIRE)
    config[LIMITS] = 0x0400_2000
    case = acquire(3.0, config, jitter=True)
    case.wait_mode(LOCK, 3000)
    case.run_symbols(1000)
    assert case.core.mse_acc >> 6 < 16
