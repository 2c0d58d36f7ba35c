import random
from dataclasses import replace

import pytest

import dfe_model
import gen_cases
from channel import Channel, qam_indices, qam_values
from dfe_model import (
    ADDR_CTRL, ADDR_POWER, ADDR_STATUS, ADDR_STEP, ADDR_THRESH, BLIND, CURSOR, DECISION_DIRECTED,
    FEEDBACK_TAPS, POWER_RESET, Core, Event, RegisterFile, Settings, Symbol, conjugate_delta, direct_delta,
    quantize, run, sat, slice_part, step_terms, tap_map,
)


def random_samples(count, seed, amplitude=512):
    rng = random.Random(seed)
    return [(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude)) for _ in range(count)]


# arithmetic by hand

def test_quantizer_edges():
    assert quantize(0) is None
    assert quantize(1) == (1, 14)
    assert quantize(-1) == (-1, 14)
    assert quantize(3) == (1, 13)
    assert quantize(16383) == (1, 1)
    assert quantize(16384) == (1, 0)
    assert quantize(-16384) == (-1, 0)
    assert quantize(111411) == (1, 0)


def test_slicer_edges():
    # 16-QAM: z = 0.5 - 2**-14 is still the inner level, 0.5 the outer one
    assert slice_part(8191, 0)[:4] == (0, 4096, 128, 4095)
    assert slice_part(8192, 0)[:4] == (1, 12288, 384, -4096)
    assert slice_part(-1, 0)[:4] == (-1, -4096, -128, 4095)
    assert slice_part(32767, 0)[:4] == (1, 12288, 384, 20479)
    assert slice_part(-32768, 0)[:4] == (-2, -12288, -384, -20480)

    # 1024-QAM clamps at index -16, level -31/32
    assert slice_part(-32768, 3)[:4] == (-16, -15872, -496, -16896)
    assert slice_part(32767, 3)[:4] == (15, 15872, 496, 16895)
    assert slice_part(0, 2)[:4] == (0, 1024, 32, -1024)
    assert slice_part(-1, 3)[:4] == (-1, -512, -16, 511)


def test_multimodulus_error():
    assert slice_part(16384, 0)[4] == 7988
    assert slice_part(-16384, 0)[4] == -7988
    # q = 0, products truncate towards minus infinity
    assert slice_part(3, 0)[4] == -2
    assert slice_part(-3, 0)[4] == 1
    assert slice_part(-32768, 3)[4] == (-32768 * (65536 - 9808)) >> 14


def test_update_negation_follows_shift():
    # t(-5) = -(-5 >>> 1) = 3, where negating first would give 5 >>> 1 = 2
    step = step_terms([(-1, 1), None], 0)
    assert direct_delta(-5, 7, step[0], step[1]) == (-3, -3)
    assert conjugate_delta(-5, 7, step[0], step[1]) == (-3, 3)

    # -100 >>> 3 = -13
    step = step_terms([(1, 2), (1, 0)], 1)
    assert direct_delta(100, -100, step[0], step[1]) == (38, -63)
    assert conjugate_delta(100, -100, step[0], step[1]) == (-62, -37)


def test_update_saturates_at_20_bits():
    core = Core(4)
    assert core.apply((1 << 19) - 3, 10) == (1 << 19) - 1
    assert core.apply(-(1 << 19) + 3, -10) == -(1 << 19)
    assert core.counters.coefficient_saturated == 2
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768


def test_output_word():
    symbol = Symbol((-32768, 32767), (-16, 15), (-2048, 2047))
    value = symbol.word()
    assert value >> 66 == 0
    assert (value >> 50) & 0xFFFF == 0x8000
    assert (value >> 34) & 0xFFFF == 0x7FFF
    assert (value >> 29) & 0x1F == 0x10
    assert (value >> 24) & 0x1F == 0x0F
    assert (value >> 12) & 0xFFF == 0x800
    assert value & 0xFFF == 0x7FF
    assert Event(0x1234, 2, 0x9, 0xBEEF).word() == 0x12342_9BEEF


def test_register_file():
    registers = RegisterFile()
    core = Core(4)
    assert [registers.read(addr, core) for addr in (ADDR_CTRL, ADDR_STEP, ADDR_THRESH, ADDR_POWER, ADDR_STATUS, 0x3)] \
        == [0x0000, 0x0022, 0x0300, 0xFFFF, 0x0004, 0x0000]
    registers.write(ADDR_CTRL, 0xFFFF)
    registers.write(ADDR_STEP, 0xFFFF)
    registers.write(0x3, 0x1234)
    registers.write(ADDR_POWER, 0x0000)
    assert registers.read(ADDR_CTRL, core) == 0x000F
    assert registers.read(ADDR_STEP, core) == 0x00FF
    assert registers.settings() == Settings(qam=3, freeze=True, blind=True, mu_ffe=15, mu_fbe=15, thresh=0x0300)
    registers.reset()
    assert registers.settings() == Settings()


def test_tap_maps():
    for lanes, direct, conjugate in ((4, 24, list(range(8, 16))), (3, 18, list(range(8, 14)))):
        words = [word for lane in tap_map(lanes) for word in lane]
        assert len(words) == 8 * lanes
        assert sorted(p for kind, p in words if kind == "w") == list(range(direct))
        assert sorted(p for kind, p in words if kind == "v") == conjugate
        for lane in tap_map(lanes):
            positions = {p for kind, p in lane if kind == "w"}
            assert all(p in positions for kind, p in lane if kind == "v")


# behaviour

@pytest.mark.parametrize("lanes", [3, 4])
def test_center_spike_passes_frozen_input_exactly(lanes):
    samples = random_samples(2 * 300, lanes)
    result = run(samples, [Event(0, Event.WRITE, ADDR_CTRL, 0x0004)], lanes)
    cursor = CURSOR[lanes]
    for n, symbol in enumerate(result.symbols):
        index = 2 * n + 1 - cursor
        i, q = samples[index] if index >= 0 else (0, 0)
        assert symbol.z == (i << 5, q << 5)


@pytest.mark.parametrize("lanes", [3, 4])
def test_center_spike_passes_first_symbols_before_any_update(lanes):
    samples = random_samples(2 * 40, 10 + lanes)
    result = run(samples, [], lanes)
    cursor = CURSOR[lanes]

    # the first nonzero error is that of the first nonzero z and is used two slots later
    first = (cursor - 1 + 1) // 2
    for n in range(first + 3):
        index = 2 * n + 1 - cursor
        i, q = samples[index] if index >= 0 else (0, 0)
        assert result.symbols[n].z == (i << 5, q << 5)
    assert any(result.symbols[n].z != (samples[2 * n + 1 - cursor][0] << 5, samples[2 * n + 1 - cursor][1] << 5)
               for n in range(first + 3, 40 - 1))


def test_noiseless_flat_channel_converges():
    bits = 2
    rng = random.Random(5)
    indices = qam_indices(rng, bits, 2600)
    channel = Channel(gain=0.9, phase_deg=3, snr_db=200)
    samples = channel.receive(qam_values(indices, bits), CURSOR[4], 6)
    _, delay = channel.alignment(CURSOR[4])
    events = [Event(0, Event.WRITE, ADDR_STEP, 0x0000), Event(0, Event.WRITE, ADDR_THRESH, 0x0100)]
    result = run(samples, events, 4)

    assert result.modes[-1] == DECISION_DIRECTED
    assert result.power[-1] < 0x0100
    last = len(result.symbols)
    assert all(result.symbols[n].index == indices[n - delay] for n in range(last - 300, last))


def test_thresholds_force_modes_and_clear_feedback():
    samples = random_samples(2 * 200, 3, amplitude=300)
    events = [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF), Event(100, Event.WRITE, ADDR_THRESH, 0x0000)]
    core = Core(4)
    registers = RegisterFile()
    for m in range(200):
        for event in events:
            if event.pair == m:
                registers.write(event.addr, event.data)
        core.run_slot(samples[2 * m], samples[2 * m + 1], registers.settings())
        if m == 99:
            assert any(core.b_re[1:] + core.c_im[1:]) and any(core.v_re)
    assert core.mode[1] == DECISION_DIRECTED and core.mode[99] == DECISION_DIRECTED
    assert core.mode[100] == BLIND
    assert not any(core.b_re + core.b_im + core.c_re + core.c_im + core.v_re + core.v_im)


# the schedule again, written by symbol instead of by slot

def reference(samples, events, lanes):
    registers = RegisterFile()
    settings = []
    pending = sorted(events, key=lambda event: event.pair)
    for m in range(len(samples) // 2):
        for event in pending:
            if event.pair == m and event.kind == Event.WRITE:
                registers.write(event.addr, event.data)
        settings.append(registers.settings())

    x = lambda k: samples[k] if k >= 0 else (0, 0)
    regressor = lambda n, p: x(2 * n + 1 - p) if n >= 0 else (0, 0)
    words = [word for lane in tap_map(lanes) for word in lane]
    w = {word: [0, 0] for word in words}
    w[("w", CURSOR[lanes])] = [1 << 18, 0]
    b = {k: [0, 0] for k in range(1, FEEDBACK_TAPS + 1)}
    c = {k: [0, 0] for k in range(1, FEEDBACK_TAPS + 1)}
    decisions = {}
    errors = {}
    modes = {0: BLIND}
    power = (1 << 24) - 1
    out = []

    for n in range(len(samples) // 2 - 1):
        slot = settings[n + 1]
        f = [0, 0]
        for (kind, p), (cr, ci) in w.items():
            sr, si = regressor(n, p)
            if kind == "w":
                f[0] += cr * sr - ci * si
                f[1] += cr * si + ci * sr
            else:
                f[0] += cr * sr + ci * si
                f[1] += ci * sr - cr * si
        g = list(f)
        h = [0, 0]
        for k in range(1, FEEDBACK_TAPS + 1):
            dr, di = decisions.get(n - k, (0, 0))
            re = b[k][0] * dr - b[k][1] * di + c[k][0] * dr + c[k][1] * di
            im = b[k][0] * di + b[k][1] * dr + c[k][1] * dr - c[k][0] * di
            target = h if k == 1 else g
            target[0] += re
            target[1] += im
        z = [sat((g[part] >> 13) + (h[part] >> 13), 16) for part in (0, 1)]
        parts = [slice_part(z[part], slot.qam) for part in (0, 1)]
        decisions[n] = (parts[0][2], parts[1][2])
        e_dd = (parts[0][3], parts[1][3])
        pw = min((e_dd[0] ** 2 + e_dd[1] ** 2) >> 14, 65535)
        power += ((pw << 8) - power) >> 8
        mode = modes[n]
        if slot.blind:
            power = (1 << 24) - 1
            modes[n + 1] = BLIND
        elif mode == BLIND and power < slot.thresh << 8:
            modes[n + 1] = DECISION_DIRECTED
        elif mode == DECISION_DIRECTED and power >= slot.thresh << 9:
            modes[n + 1] = BLIND
        else:
            modes[n + 1] = mode
        chosen = e_dd if mode == DECISION_DIRECTED else (parts[0][4], parts[1][4])
        errors[n] = (quantize(chosen[0]), quantize(chosen[1]))
        out.append(((z[0], z[1]), (parts[0][0], parts[1][0]), (sat(e_dd[0] >> 3, 12), sat(e_dd[1] >> 3, 12))))

        # w_{n+1} from e(n-2) with the settings of slot n, b_{n+1} with those of slot n+1
        old = n - 2
        if old >= 0:
            ffe = settings[n]
            blind = modes[old] == BLIND
            step = step_terms(errors[old], ffe.mu_ffe)
            for (kind, p), coefficient in w.items():
                if kind == "v" and blind:
                    coefficient[:] = [0, 0]
                elif not ffe.freeze:
                    delta = (direct_delta if kind == "w" else conjugate_delta)(*regressor(old, p), *step)
                    coefficient[:] = [sat(coefficient[0] + delta[0], 20), sat(coefficient[1] + delta[1], 20)]
            step = step_terms(errors[old], slot.mu_fbe)
            for k in range(1, FEEDBACK_TAPS + 1):
                if blind:
                    b[k] = [0, 0]
                    c[k] = [0, 0]
                elif not slot.freeze:
                    dr, di = decisions.get(old - k, (0, 0))
                    delta = direct_delta(dr, di, *step)
                    b[k] = [sat(b[k][0] + delta[0], 20), sat(b[k][1] + delta[1], 20)]
                    delta = conjugate_delta(dr, di, *step)
                    c[k] = [sat(c[k][0] + delta[0], 20), sat(c[k][1] + delta[1], 20)]
    return out


@pytest.mark.parametrize("lanes", [3, 4])
def test_slot_model_matches_symbol_reference(lanes):
    rng = random.Random(20 + lanes)
    indices = qam_indices(rng, 2, 700)
    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, 0.1j)], gain=0.95, phase_deg=4, iq_gain=0.05, snr_db=30)
    samples = channel.receive(qam_values(indices, 2), CURSOR[lanes], 7)
    events = [
        Event(0, Event.WRITE, ADDR_STEP, 0x0010),
        Event(150, Event.WRITE, ADDR_THRESH, 0xFFFF),
        Event(260, Event.WRITE, ADDR_CTRL, 0x0004),
        Event(300, Event.WRITE, ADDR_CTRL, 0x0001),
        Event(380, Event.WRITE, ADDR_STEP, 0x0032),
        Event(450, Event.WRITE, ADDR_THRESH, 0x0000),
        Event(470, Event.WRITE, ADDR_THRESH, 0xFFFF),
        Event(520, Event.WRITE, ADDR_CTRL, 0x0003),
    ]
    expected = reference(samples, events, lanes)
    result = run(samples, events, lanes)
    assert [(s.z, s.index, s.error_out) for s in result.symbols] == expected


@pytest.mark.parametrize("lanes", [3, 4])
def test_slot_model_matches_symbol_reference_with_blind(lanes):
    rng = random.Random(30 + lanes)
    indices = qam_indices(rng, 2, 700)
    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, 0.1j), (5, 0.05)], gain=0.95, phase_deg=4, iq_gain=0.05,
                      snr_db=30)
    samples = channel.receive(qam_values(indices, 2), CURSOR[lanes], 8)
    events = [
        Event(0, Event.WRITE, ADDR_STEP, 0x0010),
        Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
        Event(150, Event.WRITE, ADDR_CTRL, 0x0008),
        Event(151, Event.WRITE, ADDR_CTRL, 0x0000),
        Event(250, Event.WRITE, ADDR_CTRL, 0x0008),
        Event(300, Event.WRITE, ADDR_CTRL, 0x000C),
        Event(340, Event.WRITE, ADDR_CTRL, 0x0004),
        Event(400, Event.WRITE, ADDR_CTRL, 0x0000),
        Event(450, Event.WRITE, ADDR_THRESH, 0x0000),
        Event(450, Event.WRITE, ADDR_CTRL, 0x0008),
        Event(500, Event.WRITE, ADDR_CTRL, 0x0000),
        Event(560, Event.WRITE, ADDR_THRESH, 0xFFFF),
    ]
    expected = reference(samples, events, lanes)
    result = run(samples, events, lanes)
    assert [(s.z, s.index, s.error_out) for s in result.symbols] == expected


# forced blind mode

def forced_blind(lanes, events, pairs=400, seed=40):
    rng = random.Random(seed)
    indices = qam_indices(rng, 2, pairs)
    channel = Channel(paths=[(2, 0.2 + 0.1j), (-2, 0.1j), (5, 0.05)], gain=0.95, phase_deg=4, iq_gain=0.05,
                      snr_db=30)
    samples = channel.receive(qam_values(indices, 2), CURSOR[lanes], seed + 1)
    core = Core(lanes)
    registers = RegisterFile()
    trace = []
    for m in range(pairs):
        for event in events:
            if event.pair == m:
                registers.write(event.addr, event.data)
        core.run_slot(samples[2 * m], samples[2 * m + 1], registers.settings())
        trace.append((core.power, core.mode[-1], core.w_re[:], core.w_im[:], core.v_re[:] + core.v_im[:],
                      core.b_re[1:] + core.b_im[1:] + core.c_re[1:] + core.c_im[1:]))
    return core, trace


# trace[m] is the state after slot m: P after symbol m - 1, mode(m), and the taps for symbol m + 1
@pytest.mark.parametrize("lanes", [3, 4])
def test_blind_forces_power_and_mode_from_its_slot(lanes):
    taken = 200
    core, trace = forced_blind(lanes, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
                                       Event(taken, Event.WRITE, ADDR_CTRL, 0x0008)])
    assert core.mode[1] == DECISION_DIRECTED
    assert all(core.mode[n] == DECISION_DIRECTED for n in range(1, taken))
    assert trace[taken - 1][0] < POWER_RESET
    assert all(trace[m][0] == POWER_RESET and trace[m][1] == BLIND for m in range(taken, 400))

    # e(taken) is the first blind error, used by the updates of slots taken + 2 and taken + 3
    assert any(trace[taken + 1][4]) and any(trace[taken + 2][5])
    assert not any(trace[taken + 2][4]) and not any(trace[taken + 3][5])
    assert all(not any(trace[m][4]) and not any(trace[m][5]) for m in range(taken + 3, 400))
    assert trace[taken + 2][2] != trace[taken + 1][2] and trace[taken + 20][2] != trace[taken + 2][2]


@pytest.mark.parametrize("lanes", [3, 4])
def test_blind_with_freeze_keeps_direct_taps(lanes):
    taken = 200
    _, trace = forced_blind(lanes, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
                                    Event(taken, Event.WRITE, ADDR_CTRL, 0x000C)])
    assert any(trace[taken + 1][4]) and any(trace[taken + 2][5])
    assert not any(trace[taken + 2][4]) and not any(trace[taken + 3][5])
    assert all(trace[m][2:4] == trace[taken - 1][2:4] for m in range(taken, 400))


def test_blind_cleared_restarts_the_average():
    taken = 150
    cleared = 180
    core, trace = forced_blind(4, [Event(0, Event.WRITE, ADDR_THRESH, 0x0800),
                                   Event(taken, Event.WRITE, ADDR_CTRL, 0x0008),
                                   Event(cleared, Event.WRITE, ADDR_CTRL, 0x0000)], pairs=1600)
    assert trace[cleared - 1][0] == POWER_RESET
    assert trace[cleared][0] < POWER_RESET and trace[cleared][1] == BLIND
    returned = next(m for m in range(cleared, 1600) if trace[m][1] == DECISION_DIRECTED)
    assert trace[returned][0] < 0x0800 << 8 <= trace[returned - 1][0]
    assert not any(trace[returned + 1][4]) and any(trace[returned + 2][4])


def test_blind_wins_against_the_threshold():
    result = run(random_samples(2 * 50, 6, amplitude=100), [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF)], 4)
    assert result.modes[1] == DECISION_DIRECTED
    result = run(random_samples(2 * 50, 6, amplitude=100), [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF),
                                                            Event(1, Event.WRITE, ADDR_CTRL, 0x0008)], 4)
    assert result.modes[1] == BLIND and result.power[2] == 0xFFFF and result.status[2] == 0x0004
    assert result.modes[:3] == [BLIND, BLIND, BLIND]


def test_blind_set_and_cleared_between_two_pairs_never_applies():
    samples = random_samples(2 * 300, 7, amplitude=300)
    plain = run(samples, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF)], 4)
    pulsed = run(samples, [Event(0, Event.WRITE, ADDR_THRESH, 0xFFFF), Event(150, Event.WRITE, ADDR_CTRL, 0x0008),
                           Event(150, Event.READ, ADDR_CTRL), Event(150, Event.WRITE, ADDR_CTRL, 0x0000)], 4)
    assert pulsed.symbols == plain.symbols
    assert [event.data for event in pulsed.events if event.kind == Event.READ] == [0x0008]


# committed vectors

def committed_matches(name):
    files = gen_cases.build(gen_cases.LANES, [name])
    return all((gen_cases.CASES / file).read_text() == "\n".join(lines) + "\n"
               for file, lines in files.items() if file.startswith(name + "."))


def test_committed_case_matches_model():
    assert committed_matches("freeze_step")
    assert committed_matches("blind_restart")


def test_broken_model_is_caught(monkeypatch):
    def negate_first(r, step):
        if step is None:
            return 0
        negate, shift = step
        return (-r if negate else r) >> shift

    monkeypatch.setattr(dfe_model, "term", negate_first)
    assert not committed_matches("freeze_step")


def test_unforced_power_is_caught(monkeypatch):
    track_power = Core.track_power

    def averaged(core, n, edd_re, edd_im, settings):
        track_power(core, n, edd_re, edd_im, replace(settings, blind=False))
        if settings.blind:
            core.mode[-1] = BLIND

    monkeypatch.setattr(Core, "track_power", averaged)
    monkeypatch.setattr(gen_cases, "shown_from", lambda *arguments: 0)
    assert not committed_matches("blind_threshold")


def test_check_reports_an_edited_file(tmp_path, monkeypatch):
    for file in gen_cases.CASES.glob("cfg_reset.*"):
        (tmp_path / file.name).write_text(file.read_text())
    monkeypatch.setattr("sys.argv", ["gen_cases.py", "--check", "--only", "cfg_reset", "--out", str(tmp_path)])
    assert gen_cases.main() == 0

    expected = tmp_path / "cfg_reset.exp.hex"
    lines = expected.read_text().splitlines()
    lines[500] = lines[500][:-1] + ("0" if lines[500][-1] != "0" else "1")
    expected.write_text("\n".join(lines) + "\n")
    assert gen_cases.main() == 1


# coefficient rails of the fullscale case

def test_fullscale_reaches_coefficient_rails():
    case = gen_cases.fullscale(gen_cases.LANES)
    result = run(case.samples, case.events, gen_cases.LANES)
    rails = gen_cases.coefficient_rails(case, result, gen_cases.LANES)
    assert rails["ffe", "+"] > 0
    assert rails["ffe", "-"] > 0
    assert rails["feedback", "+"] > 0
    assert rails["feedback", "-"] > 0


def test_rail_driver_stops_when_it_makes_no_progress(monkeypatch):
    def silent(driver, target, force=False):
        driver.send((0, 0))
        return True

    monkeypatch.setattr(gen_cases.Driver, "LIMIT", 200)
    monkeypatch.setattr(gen_cases.Driver, "aim", silent)
    with pytest.raises(RuntimeError, match="within 200 pairs"):
        gen_cases.fullscale(gen_cases.LANES)
