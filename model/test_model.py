import multiprocessing
import os
import sys

import pytest


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eq_model
from eq_model import (CMD, COUNTS, CTRL, DFE_SNAP_BASE, INIT, LOCK, MSE_LEVELS, RESTORE, SNAP_BASE, SNAPSHOT, TAP_BASE,
                      TRIAL, UPDATE)
from eq_model import DISP, LIMITS, STEP
from eq_model import EVENTS, OKAY, SLVERR, STATUS
from channels import EARLY_RAY, NOMINAL
from mmse_bound import bound
from gen_cases import (ACQUIRE, EARLY_RAY_WITHIN, FOLLOW_RATE_DB, FOLLOWED_RISE_DB, LANES, LOCK_ENTER, LEVEL_RANGE, LOCK_WITHIN,
                       OP_READ, OP_WRITE, RELOCK_AFTER_FADE, RELOCK_WITHIN, RISE_DB, RISE_MSE, RISE_TOP_DB,
                       SETTLE_SYMBOLS, SETTLED_MSE, SPIKE_TAP, TAPS, Case, acquisition, admitted_ahead,
                       early_ray_acquisition, in_lock, level_change, level_ramp,
                       snapshot_after_entry_trial)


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
            recorder.decisions[symbol.n] = (symbol.E, core.actions.get(symbol.E + 9))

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
            carried = [m for m in updates if edges[m] + 15 <= read_edge]
            expected = updates[max(carried)][k][1]
            assert recorder.used[(n, k)] == expected, (n, k)
        m = n - 4
        if m in updates and P - recorder.slots[m] == 24:
            for k in range(TAPS):
                old, new = updates[m][k]
                carries = k // 6 + k % 6 >= LANES + 2
                assert recorder.used[(n, k)] == (new if carries else old)
            checked_back_to_back += 1
        if m in updates and P - recorder.slots[m] == 30:
            checked_idle += 1
    assert checked_back_to_back > 100 and checked_idle >= 1


def test_update_edges(monkeypatch):
    recorder = Recorder(monkeypatch)
    dfe_steps = []
    held = {}
    dfe_action = eq_model.Core.dfe_action
    finish_symbol = eq_model.Core.finish_symbol

    def traced_dfe(core, action):
        before = list(core.b)
        dfe_action(core, action)
        dfe_steps.append((core.edge, action, before, list(core.b)))

    def traced_finish(core, symbol, outputs):
        held[symbol.n] = list(symbol.b)
        finish_symbol(core, symbol, outputs)

    monkeypatch.setattr(eq_model.Core, "dfe_action", traced_dfe)
    monkeypatch.setattr(eq_model.Core, "finish_symbol", traced_finish)

    # forced LOCK at full rate, so that every symbol updates both sections
    config = dict(ACQUIRE)
    config[CTRL] = 0x1A
    config[eq_model.STEP] = 0x0808_0808
    case = started_case("edges", config)
    case.run_symbols(400)
    edges = {n: E for n, (E, _) in recorder.decisions.items()}

    # FFE: a read at E_m + 14 returns the value that e(m) updates, one at E_m + 15 the updated value
    reads = {(c, lane): (j, value) for c, lane, j, value, action, written in recorder.reads}
    updates = {}
    for c, lane, j, value, action, written in recorder.reads:
        if action is not None and action.kind == UPDATE:
            updates[(action.m, lane, j)] = (c, value, written)
    missed = carried = 0
    for m in range(20, 380):
        E = edges[m]
        for lane in range(LANES):
            j, value = reads[(E + 14, lane)]
            first, old, new = updates[(m, lane, j)]
            assert first == E + 14 and value == old
            missed += new != old
            j, value = reads[(E + 15, lane)]
            first, old, new = updates[(m, lane, j)]
            assert first == E + 9 and value == new
            carried += new != old
    assert missed > 500 and carried > 500

    # DFE: e(m) lands at E_m + 8, so back to back y(m + 2) misses it and y(m + 3) carries it
    changed = 0
    for edge, action, before, after in dfe_steps:
        m = action.m
        if m is None or not 20 <= m < 380:
            continue
        assert action.kind == UPDATE and action.dfe and edge == edges[m] + 8
        assert held[m + 2] == before and held[m + 3] == after
        changed += before != after
    assert changed > 300


# quiet and the tap window, with accesses closer together than the testbench can present them

def forced_lock(parity, name="window"):
    """Forced LOCK at full rate, restarted so that core edge 0 falls on a bench edge of the given parity."""
    config = dict(ACQUIRE)
    config[CTRL] = 0x1A
    case = started_case(name, config)
    case.restart_core(parity)
    case.run_symbols(40)
    return case


def quiet_by_edge(case, edges):
    """Quiet as a STATUS read or a window access executed at each edge would see it."""
    seen = {}
    while case.core.edge + 1 <= max(edges):
        if case.core.edge + 1 in edges:
            seen[case.core.edge + 1] = case.core.quiet(case.model.regs[CTRL] & 1)
        case.tick()
    return seen


@pytest.mark.parametrize("parity", [0, 1])
def test_quiet_after_an_admitted_error(parity):
    case = forced_lock(parity, "quiet")
    symbol = admitted_ahead(case, 12)
    E = symbol.E
    freeze = E + 1 + (case.model.core_edge0 + E + 1) % 2
    case.exact(freeze, OP_WRITE, CTRL, 0x1B, busy=2)

    # a STATUS read and a window write to lane 0's tap 4, executed together at E_m + 16 or E_m + 17 and at
    # E_m + 18 or E_m + 19, agree with each other
    first = E + 16 + (case.model.core_edge0 + E + 16) % 2
    probes = []
    for edge in (first, first + 2):
        probes.append((edge, case.exact(edge, OP_READ, STATUS, busy=2),
                       case.exact(edge, OP_WRITE, TAP_BASE + 4 * 4, 0x0011_0022, busy=2)))
    seen = quiet_by_edge(case, range(E + 10, E + 23))
    assert case.core.last_write == E + 17
    assert seen == {edge: edge > E + 17 for edge in range(E + 10, E + 23)}
    case.tick_to(case.axi_free)
    for edge, status, write in probes:
        quiet = edge > E + 17
        assert bool(status.data & 0x8) == quiet and write.resp == (OKAY if quiet else SLVERR), (edge - E, status.data)


def test_quiet_after_freeze():
    case = forced_lock(0, "quiet")
    case.stop_samples()
    case.tick(60)
    freeze = case.line + 6 - case.model.core_edge0
    case.exact(freeze, OP_WRITE, CTRL, 0x1B, busy=2)
    probes = [(edge, case.exact(edge, OP_WRITE, TAP_BASE + 4 * 4, 0x0022_0011, busy=2))
              for edge in (freeze + 6, freeze + 8)]
    seen = quiet_by_edge(case, range(freeze, freeze + 12))
    assert seen == {edge: edge > freeze + 6 for edge in range(freeze, freeze + 12)}
    case.tick_to(case.axi_free)
    assert [write.resp for edge, write in probes] == [SLVERR, OKAY]


@pytest.mark.parametrize("parity", [0, 1])
def test_quiet_after_reset_with_freeze_held(parity):
    config = dict(ACQUIRE)
    config[CTRL] = 0x11
    case = started_case("reset", config, full=False)
    writes = []

    def place(edge0):
        for edge in range(parity, 13, 2):
            writes.append((edge, case.exact(edge, OP_WRITE, TAP_BASE + 4 * 5, 0x0011_0022 + edge, busy=2,
                                            edge0=edge0)))
    case.restart_core(parity, place, full=False)
    seen = quiet_by_edge(case, range(1, 14))
    assert seen == {edge: edge > 9 for edge in range(1, 14)}
    case.tick(40)
    assert [write.resp for edge, write in writes] == [OKAY if edge > 9 else SLVERR for edge, write in writes]
    assert case.core.live[0][5] == eq_model.unpack_complex(writes[-1][1].data)


def test_window_write_edges(monkeypatch):
    recorder = Recorder(monkeypatch)
    case = forced_lock(0)
    case.write(CTRL, 0x1B)
    case.run_until(lambda: case.core.quiet(1), 200, "quiet")
    core = case.core
    regs = case.model.regs
    checked = set()

    # window writes made as the register bank makes one executed at edge X, before the core's edge X
    for phase in range(6):
        for lane, j in ((0, 1), (1, 2), (2, 5)):
            case.tick(12 + (phase - core.edge - 1) % 6)
            X = core.edge + 1
            old = core.live[lane][j]
            new = (old[0] + 0x0100, old[1] - 0x0100)
            core.window_access(("tap", lane, j), True, eq_model.pack_complex(new), 0xF, regs)
            case.tick(20)
            made = next(w for w in range(X + 4, X + 10) if (w - 1 - lane) % 6 == (j + 3) % 6)
            reads = [(c, value) for c, l, word, value, action, written in recorder.reads
                     if l == lane and word == j and c > X]
            assert reads[0][0] < made + 3 and reads[0][1] == old
            assert (made + 3, new) in reads and all(value == old for c, value in reads if c < made + 3)
            checked.add((X - lane - j) % 6)

        case.tick(12 + (phase - core.edge - 1) % 6)
        X = core.edge + 1
        old = core.b[0]
        new = (old[0] + 0x0080, old[1])
        core.window_access(("dfe", 0, 0), True, eq_model.pack_complex(new), 0xF, regs)
        landing = next(c for c in range(X + 2, X + 8) if c % 6 == (2 + LANES) % 6)
        while core.edge < landing - 1:
            case.tick()
            assert core.b[0] == old
        case.tick()
        assert core.b[0] == new
    assert len(checked) == 6


def test_level_init_followed_by_init(monkeypatch):
    recorder = Recorder(monkeypatch)
    config = dict(ACQUIRE)
    config[LIMITS] = 0x0400_0001
    case = Case("level", seed=3, level_db=-3.0)
    case.release_resets(config)
    case.run_symbols(100)

    # rde_limit 1: the INIT that ends the phase at 79 is followed by the INIT of rule 6 at 80
    actions = {n: action for n, (E, action) in recorder.decisions.items()}
    assert actions[79].kind == INIT and actions[80].kind == INIT and actions[81] is None
    gain = case.core.gain
    assert 320 < gain < 410

    # the measurement spike of the second reaches the spike write of the first, and g is loaded
    spike = {action.m: written for c, lane, j, value, action, written in recorder.reads
             if action is not None and action.kind == INIT and 6 * lane + j == SPIKE_TAP}
    assert spike[79] == (eq_model.SPIKE_RESET, 0) and spike[80] == (eq_model.SPIKE_RESET, 0)
    assert eq_model.step_offset(gain) == -1

    # at rde_limit 2 the level INIT writes 64 g
    recorder.reads.clear()
    config[LIMITS] = 0x0400_0002
    case = Case("level", seed=3, level_db=-3.0)
    case.release_resets(config)
    case.run_symbols(100)
    spike = {action.m: written for c, lane, j, value, action, written in recorder.reads
             if action is not None and action.kind == INIT and 6 * lane + j == SPIKE_TAP}
    assert spike[79] == (eq_model.level_spike(case.core.gain), 0) and 80 not in spike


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
    case.wait_mode(LOCK, 4000)
    case.run_symbols(8)

    # SNAPSHOT, at the start of the entry trial and on entry to LOCK: each snapshot word takes the
    # live value read in its window
    snapshot = [r for r in recorder.reads if r[4] is not None and r[4].kind == SNAPSHOT]
    taken = sorted(set(r[4].m for r in snapshot))
    assert len(taken) == 2 and len(snapshot) == 2 * 6 * LANES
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
        late = recorder.slots[n] + 1 >= E_m + 15
        assert (action is not None) == late, n

    # INIT after the trial runs out: the measurement spike and zeros come back
    case.wait_mode(eq_model.BLIND, 400)
    case.tick(14)
    spike = [(eq_model.SPIKE_RESET, 0) if k == SPIKE_TAP else (0, 0) for k in range(TAPS)]
    assert [case.core.live[k // 6][k % 6] for k in range(TAPS)] == spike
    assert case.core.b == [(0, 0)] * 8
    init = [r for r in recorder.reads if r[4] is not None and r[4].kind == INIT and r[4].m is not None
            and r[4].m > restored]
    assert init and all(written == spike[6 * lane + j] for c, lane, j, value, action, written in init)


# level phase and lock entry

def test_level_phase_sets_the_spike(monkeypatch):
    recorder = Recorder(monkeypatch)
    sums = []
    decide = eq_model.Core.decide

    def traced(core, symbol):
        q = (symbol.y[0] ** 2 + symbol.y[1] ** 2) >> 8
        sums.append((symbol.n, q))
        decide(core, symbol)

    monkeypatch.setattr(eq_model.Core, "decide", traced)
    case = Case("level", seed=3, level_db=-3.0)
    case.release_resets(ACQUIRE)
    case.run_symbols(120)

    # nothing is admitted before the INIT that ends the phase at symbol 79
    actions = {n: action for n, (E, action) in recorder.decisions.items()}
    assert all(actions[n] is None for n in range(79))
    assert actions[79].kind == INIT and actions[79].m == 79
    assert all(actions[n] is not None for n in range(84, 110))

    # the gain follows the sum of q over symbols 8 to 71, through the measurement spike
    level = sum(q for n, q in sums if 8 <= n <= 71) >> 6
    gain = eq_model.level_gain(level, ACQUIRE.get(eq_model.MODULUS, 0x0AA8_0EE8) >> 16)
    assert case.core.gain == gain and 380 < gain < 430
    written = [r[5] for r in recorder.reads if r[4] is not None and r[4].kind == INIT and r[4].m == 79]
    assert (64 * gain, 0) in written

    # the step of every admitted FFE update carries the offset of that gain
    updates = [action for action in actions.values() if action is not None and action.kind == UPDATE]
    assert updates and all(action.mu == 0x10 - 1 for action in updates)


def test_level_gain_clips():
    assert eq_model.level_gain(2728 // 4, 2728) == 512 and eq_model.level_spike(512) == 32767
    assert eq_model.level_gain(2728, 2728) == 256 and eq_model.level_spike(256) == 16384
    assert eq_model.level_gain(4 * 2728, 2728) == 128
    assert eq_model.level_gain(100 * 2728, 2728) == 128
    assert eq_model.level_gain(0, 2728) == 512 and eq_model.level_gain(2728, 0) == 128
    offsets = [eq_model.step_offset(g) for g in (512, 431, 430, 305, 304, 256, 216, 215, 153, 152, 128)]
    assert offsets == [-2, -2, -1, -1, 0, 0, 0, 1, 1, 2, 2]


def test_lock_entry_needs_a_run_of_symbols():
    core = eq_model.Core(LANES)
    core.mode = eq_model.RDE
    core.level_count = None
    regs = dict(eq_model.REG_RESET)
    cfg = eq_model.Config(regs)
    symbol = eq_model.Symbol(0, 6, LANES)
    symbol.E = 10 ** 6

    def run(trace, config=cfg):
        kinds, modes = [], []
        for mse in trace:
            kinds.append(core.transition(symbol, config, mse, 1000, 0)[0])
            modes.append(core.mode)
        return kinds, modes

    # 63 symbols below lock_enter, one above, then 64 below start an entry trial with a snapshot
    kinds, modes = run([30] * 63 + [40] + [30] * 64)
    assert modes[:127] == [eq_model.RDE] * 127 and kinds[:127] == [UPDATE] * 127
    assert modes[127] == TRIAL and kinds[127] == SNAPSHOT and core.entry_trial and core.snap_valid

    # the trial fails once unlock_count symbols in a row lie above unlock_level: the taps of RDE
    # come back and RDE goes on, with no loss counted; a symbol at unlock_level restarts the count
    losses = core.losses
    kinds, modes = run([35] * 100 + [cfg.unlock_level] + [35] * (cfg.unlock_count - 1))
    assert modes == [TRIAL] * len(modes) and kinds == [UPDATE] * len(kinds)
    kinds, modes = run([35])
    assert kinds == [RESTORE] and modes == [eq_model.RDE] and core.losses == losses
    assert not core.entry_trial and core.unlock_count == 0 and core.entry_count == 0

    # a trial without a loss reports LOCK on its trial_limit-th symbol, with a snapshot pending
    run([30] * 64)
    assert core.mode == TRIAL and core.entry_trial
    kinds, modes = run([30] * (cfg.trial_limit - 1) + [cfg.unlock_level] * 1)
    assert modes[:-1] == [TRIAL] * (cfg.trial_limit - 1) and modes[-1] == LOCK
    assert kinds == [UPDATE] * cfg.trial_limit and core.snap_pending and not core.entry_trial

    # lock_hold = 0 starts the trial on the first symbol below
    regs[MSE_LEVELS] = 0x0030_0024
    core.enter(eq_model.RDE)
    core.transition(symbol, eq_model.Config(regs), 35, 1000, 0)
    assert core.mode == TRIAL


@pytest.mark.parametrize("lanes", [3, 4])
def test_the_snapshot_that_starts_an_entry_trial_restarts_the_snapshot_counter(lanes):
    # the periodic SNAPSHOT after a forced restore out of an entry trial comes snap_interval
    # decisions into LOCK, as the testbench's case forced holds it at three lanes
    case = Case("entry_snapshot", seed=13, lanes=lanes)
    case.release_resets(ACQUIRE)
    snapshot_after_entry_trial(case)


# acquisition against the input level, with the limits of the specification

@pytest.mark.parametrize("level_db", [0.0, -6.0, 3.0])
@pytest.mark.parametrize("seed", range(16))
def test_acquisition_by_input_level(level_db, seed):
    case = Case("level", seed=seed, level_db=level_db)
    case.release_resets(LEVEL_RANGE, full=seed % 2 == 0)
    if seed % 2:
        case.jittered(seed=21 + seed, late=0.04)
    case.wait_mode(LOCK, LOCK_WITHIN)
    case.run_symbols(SETTLE_SYMBOLS)
    assert case.core.mode == LOCK
    assert case.core.mse_acc >> 6 < SETTLED_MSE


WORKERS = min(12, os.cpu_count() or 1)


def acquisition_figures(job):
    seed, level_db, channel = job
    case = Case("level", seed=seed, level_db=level_db, channel=channel)
    case.release_resets(LEVEL_RANGE)
    locked, settled = acquisition(case, 0)
    return seed, locked, None if settled is None else settled["status_mse"]


def missed_limits(jobs):
    """Seed, symbols to LOCK and settled MSE of each acquisition that misses a limit."""
    with multiprocessing.Pool(WORKERS) as pool:
        figures = pool.map(acquisition_figures, jobs, chunksize=1)
    return [(seed, locked, mse) for seed, locked, mse in figures if locked is None or mse >= SETTLED_MSE]


# RDE converges slowest at the top of the level range, so that end takes many noise sequences
def test_acquisition_at_three_db_above_nominal():
    missed = missed_limits([(seed, 3.0, NOMINAL) for seed in range(700)])
    assert not missed, "seed, symbols to LOCK and MSE (None where not reached): %s" % missed


# listed miss: the blind stage takes far longer than the nominal channel's limit to open the eye on this
# channel, whose own limit the next test holds
@pytest.mark.xfail(strict=True, reason="listed miss: a half-amplitude ray one symbol early does not lock "
                   "within the nominal channel's acquisition limit")
def test_acquisition_with_an_early_ray():
    missed = missed_limits([(seed, 0.0, EARLY_RAY) for seed in range(6)])
    assert not missed, "seed, symbols to LOCK and MSE (None where not reached): %s" % missed


# enough noise sequences to take in the slowest seen, seeds 42 and 52 at three lanes
EARLY_RAY_SEEDS = {3: 120, 4: 48}


def early_ray_figures(job):
    seed, lanes = job
    case = Case("early_ray", seed=seed, channel=EARLY_RAY, lanes=lanes)
    case.release_resets(LEVEL_RANGE)
    return seed, early_ray_acquisition(case, 0), case.core.losses


# the early ray channel's limit: a symbol in LOCK with the MSE below 16 within EARLY_RAY_WITHIN symbols
@pytest.mark.parametrize("lanes", [3, 4])
def test_early_ray_locks_within_its_limit(lanes):
    with multiprocessing.Pool(WORKERS) as pool:
        figures = pool.map(early_ray_figures, [(seed, lanes) for seed in range(EARLY_RAY_SEEDS[lanes])], chunksize=1)
    missed = [row for row in figures if row[1] is None]
    assert not missed, "seed, symbols to LOCK with the MSE below 16 (None where not reached), losses: %s" % figures


# the early ray's miss lies in the blind stage's speed, not in the span: the Wiener solution of the
# feed-forward taps, with its largest tap at the spike, leaves an MSE far below lock_enter
@pytest.mark.parametrize("lanes", [3, 4])
def test_the_span_can_equalize_the_early_ray(lanes):
    best, at_spike = bound(EARLY_RAY, lanes)
    assert at_spike is not None and at_spike[0] < LOCK_ENTER / 4, (best, at_spike)
    assert best[0] <= at_spike[0]


@pytest.mark.parametrize("seed, deep_fade, restore", [(0, False, 1), (1, False, 1), (3, False, 1), (1, False, 0),
                                                      (3, True, 1), (1, True, 0)])
def test_return_to_lock_after_a_change_of_level(seed, deep_fade, restore):
    config = dict(LEVEL_RANGE)
    config[CTRL] = restore << 4
    case = Case("change", seed=seed)
    case.release_resets(config)
    locked, change, last, loss, returned, settled = level_change(case, 0, deep_fade)
    outputs = case.model.outputs
    notes = case.core.notes
    assert locked is not None and locked < LOCK_WITHIN, case.summary()

    # LOCK held until the change, with the MSE settled and a snapshot taken
    assert all(in_lock(out) for out in outputs[locked:change]), case.summary()
    assert outputs[locked + SETTLE_SYMBOLS + 1]["status_mse"] < SETTLED_MSE
    assert any(text == "SNAPSHOT" for n, text in notes if n < change)

    # the loss is counted, and RESTORE into TRIAL or INIT into BLIND takes its decision
    assert loss is not None, "no loss of lock after the change at symbol %d (%s)" % (change, case.summary())
    assert case.model.read_register(EVENTS)[1] & 0xFFFF >= 1
    if restore:
        assert (loss - 1, "RESTORE") in notes and (loss - 1, "LOCK>TRIAL") in notes, case.summary()
    else:
        assert (loss - 1, "INIT") in notes and (loss - 1, "LOCK>BLIND") in notes, case.summary()

    # LOCK at the new level
    limit = RELOCK_AFTER_FADE if deep_fade else RELOCK_WITHIN
    assert returned is not None and returned - last < limit, (
        "no return to LOCK within %d symbols of symbol %d (%s)" % (limit, last, case.summary()))
    assert in_lock(settled) and settled["status_mse"] < SETTLED_MSE, (settled, case.summary())


DEEP_FADE_SEEDS = 300


def deep_fade_return(job):
    """Loss, return and settled output of the deep fade in LOCK with CTRL.restore clear."""
    seed, lanes = job
    config = dict(LEVEL_RANGE)
    config[CTRL] = 0x00
    case = Case("change", seed=seed, lanes=lanes)
    case.release_resets(config)
    locked, change, last, loss, returned, settled = level_change(case, 0, True)
    outputs = case.model.outputs
    ok = (locked is not None and loss is not None and returned is not None and returned - last < RELOCK_AFTER_FADE
          and all(in_lock(out) for out in outputs[returned:returned + SETTLE_SYMBOLS + 2])
          and settled["status_mse"] < SETTLED_MSE)
    return seed, ok, loss, returned and returned - last, settled and settled["status_mse"], case.core.gain


# A loss inside the deep fade starts a level phase that measures the faded input; the level watch must
# measure again once the fade ends, so that the first LOCK after it is at the input's gain, and that LOCK
# must hold with the MSE below 16 a further 1,000 symbols on, on every noise sequence. The seeds take in
# those on which DD from the taps of RDE raises the MSE (seed 207 at four lanes).
@pytest.mark.parametrize("lanes", [3, 4])
def test_first_lock_after_a_deep_fade_with_restore_clear(lanes):
    with multiprocessing.Pool(WORKERS) as pool:
        figures = pool.map(deep_fade_return, [(seed, lanes) for seed in range(DEEP_FADE_SEEDS)], chunksize=4)
    missed = [row for row in figures if not row[1]]
    assert not missed, "seed, judged, loss, return after the fade, settled MSE, g: %s" % missed


# slow changes of level in LOCK (start, change in dB, symbols), which DD follows, the fastest at the
# specification's rate
FOLLOWED_CHANGES = [(0.0, -3.5, 7000), (0.0, -4.5, 20000), (0.0, -5.5, 40000), (3.0, -9.0, 18000),
                    (-6.0, 3.0, 6000), (-5.0, 3.5, 7000), (-5.0, 4.5, 20000), (-5.0, 5.5, 11000),
                    (-6.0, 6.0, 40000)]
FOLLOWED_SEEDS = 4


def followed_change(job):
    """Symbols out of LOCK from the first LOCK to the settled output, losses, and the settled MSE."""
    seed, (start, delta, symbols), lanes, restore = job
    config = dict(LEVEL_RANGE)
    config[CTRL] = restore << 4
    case = Case("ramp", seed=seed, level_db=start, lanes=lanes)
    case.release_resets(config)
    locked, change, last, settled = level_ramp(case, 0, delta, symbols)
    if locked is None:
        return job, None, None, None
    outputs = case.model.outputs
    out_of_lock = sum(1 for out in outputs[locked:last + SETTLE_SYMBOLS + 2] if not in_lock(out))
    return job, out_of_lock, case.core.losses, settled["status_mse"]


def followed_limit(start, delta, symbols):
    assert abs(delta) <= FOLLOW_RATE_DB * symbols / 1000
    if delta <= FOLLOWED_RISE_DB:
        return SETTLED_MSE
    assert delta <= RISE_DB and start + delta <= RISE_TOP_DB
    return RISE_MSE


# DD follows these changes: no loss is declared and no symbol leaves LOCK, and the MSE at the new level
# meets the specification's bound, with CTRL.restore set and clear
@pytest.mark.parametrize("lanes", [3, 4])
def test_a_change_of_level_that_dd_follows_keeps_lock(lanes):
    jobs = [(seed, change, lanes, restore) for change in FOLLOWED_CHANGES for seed in range(FOLLOWED_SEEDS)
            for restore in (0, 1)]
    with multiprocessing.Pool(WORKERS) as pool:
        figures = pool.map(followed_change, jobs, chunksize=1)
    missed = [row for row in figures if row[1] is None or row[1] or row[2]
              or row[3] >= followed_limit(*row[0][1])]
    assert not missed, "job, symbols out of LOCK, losses, settled MSE: %s" % missed


def test_level_phase_restarts():
    regs = dict(eq_model.REG_RESET)
    core = eq_model.Core(LANES)
    symbol = eq_model.Symbol(0, 6, LANES)
    symbol.E = 10 ** 6

    def decide(ctrl=0x10, mse=4095, disp=9000):
        regs[CTRL] = ctrl
        return core.transition(symbol, eq_model.Config(regs), mse, disp, 0)[0]

    # a freeze in the phase restarts it with an INIT on release
    assert [decide() for _ in range(30)] == [None] * 30
    assert decide(ctrl=0x11) is None and core.level_count == 30
    assert decide() == INIT and core.level_count == 0 and core.init_spike == eq_model.SPIKE_RESET
    assert [decide() for _ in range(79)] == [None] * 79
    assert decide() == INIT and core.level_count is None

    # BLIND that runs out of rde_limit measures again
    regs[LIMITS] = 0x1000_0010
    assert [decide() for _ in range(15)] == [UPDATE] * 15
    assert decide() == INIT and core.level_count == 0

    # force ends the phase, and its release in BLIND starts a new one
    assert decide(ctrl=0x12) == UPDATE and core.level_count is None
    assert decide() == INIT and core.level_count == 0

    # force released in another mode takes no action
    assert decide(ctrl=0x16) == UPDATE and core.mode == eq_model.RDE
    assert decide(mse=4095, disp=100) == UPDATE and core.mode == eq_model.RDE

    # a frozen decision clears the entry counter
    regs[LIMITS] = 0x1000_4000
    for _ in range(40):
        decide(mse=30, disp=100)
    assert core.entry_count == 40
    decide(ctrl=0x11, mse=30, disp=100)
    assert core.entry_count == 0 and core.mode == eq_model.RDE


def test_level_watch_and_rde_run_out():
    regs = dict(eq_model.REG_RESET)
    regs[CTRL] = 0x00
    core = eq_model.Core(LANES)
    symbol = eq_model.Symbol(0, 6, LANES)
    symbol.E = 10 ** 6

    def decide(moved=False, mse=4095, disp=9000, level=None):
        return core.transition(symbol, eq_model.Config(regs), mse, disp, 0, moved, level)[0]

    # the threshold: more than twice or less than half the level of the last phase
    assert not eq_model.level_moved(2000, 1000) and eq_model.level_moved(2001, 1000)
    assert not eq_model.level_moved(500, 1000) and eq_model.level_moved(499, 1000)
    assert eq_model.level_moved(1, 0) and not eq_model.level_moved(0, 0)

    # inside the level phase a moved level is not judged
    assert [decide(moved=True) for _ in range(79)] == [None] * 79
    assert decide(moved=True) == INIT and core.level_count is None

    # BLIND outside a phase measures again
    assert decide(moved=True) == INIT and core.level_count == 0 and core.rde_count == 0
    for _ in range(80):
        decide()

    # RDE measures again, and an RDE that runs out returns to BLIND with its taps
    assert decide(disp=100) == UPDATE and core.mode == eq_model.RDE
    assert decide(moved=True, disp=100) == INIT and core.mode == eq_model.BLIND and core.level_count == 0
    for _ in range(80):
        decide()
    regs[LIMITS] = 0x1000_0010
    assert decide(disp=100) == UPDATE and core.mode == eq_model.RDE
    assert [decide(disp=1000) for _ in range(15)] == [UPDATE] * 15 and core.mode == eq_model.RDE
    assert decide(disp=1000) == UPDATE and core.mode == eq_model.BLIND and core.rde_count == 0
    assert core.level_count is None
    assert decide(disp=100) == UPDATE and core.mode == eq_model.RDE

    # RDE whose dispersion grows still falls back with INIT
    assert decide(disp=5000) == INIT and core.mode == eq_model.BLIND and core.level_count == 0
    for _ in range(80):
        decide()

    # LOCK: a moved level with the MSE at lock_enter or above is a loss, restored when CTRL.restore is
    # set and a snapshot is valid
    cfg = eq_model.Config(regs)
    core.enter(LOCK)
    losses = core.losses
    assert decide(moved=True, mse=cfg.lock_enter, level=100) == INIT and core.mode == eq_model.BLIND
    assert core.losses == losses + 1
    for _ in range(80):
        decide()
    reference = core.level_ref
    core.enter(LOCK)
    core.snap_valid = True
    regs[CTRL] = 0x10
    assert decide(moved=True, mse=cfg.lock_enter, level=100) == RESTORE and core.mode == TRIAL
    assert core.losses == losses + 2 and core.level_ref == reference

    # TRIAL does not judge the level, nor follow it
    assert decide(moved=True, mse=5, level=100) == UPDATE and core.mode == TRIAL and core.level_ref == reference

    # LOCK below lock_enter follows the level of each block end, moved or not: L_ref at once, and g
    # from the decision of the symbol eight on
    core.enter(LOCK)
    core.snap_pending = False
    assert decide(moved=True, mse=cfg.lock_enter - 1, level=5000) == UPDATE and core.mode == LOCK
    assert core.losses == losses + 2 and core.level_ref == 5000
    assert core.gain_follow == (eq_model.level_gain(5000, cfg.p_nom), symbol.n + eq_model.FOLLOW_DELAY)
    assert decide(mse=20, level=3000) == UPDATE and core.level_ref == 3000
    assert core.gain_follow[0] == eq_model.level_gain(3000, cfg.p_nom)

    # not at a block end, or at lock_enter, nothing is followed
    assert decide(mse=20) == UPDATE and core.level_ref == 3000
    assert decide(mse=cfg.lock_enter, level=4000) == UPDATE and core.level_ref == 3000
