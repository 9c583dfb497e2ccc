#!/usr/bin/env python3
import functools
import math
import pathlib
import sys
import tempfile
import traceback

import numpy as np

import make_cases as cases
import scanner_model as model
from twiddle_words import table_words

WORDS = table_words()


@functools.lru_cache(maxsize=None)
def case_run(name):
    config, scans = cases.CASES[name]()
    state, results = cases.run_case(config, scans)
    return config, scans, state, results


def decode(command):
    return {
        "channel": command & 0x3F,
        "band": command >> 6 & 0x3,
        "no_data": command >> 8 & 1,
        "valid": [command >> (12 + i) & 1 for i in range(4)],
        "backoff": command >> 16 & 0xFF,
        "mean": command >> 24 & 0xFFFF,
        "bins": [command >> (40 + 6 * i) & 0x3F for i in range(4)],
    }


def float_transform(real, imag):
    """Hann window and exact DFT with the block's scaling (x16 on capture, 1/2048 over the stages)."""
    n = np.arange(model.POINTS)
    hann = 0.5 - 0.5 * np.cos(2 * np.pi * n / model.POINTS)
    return np.fft.fft(16 * hann * (real + 1j * imag)) / model.POINTS


def spectrum(real, imag, words):
    out_re, out_im = model.transform(model.window(real, words), model.window(imag, words), words)
    return out_re[model.BIT_REVERSED] + 1j * out_im[model.BIT_REVERSED]


def rounding_loader_words():
    """The table a plain rounding loader writes, with 0x8000 for +1.0."""
    return [(min(0xFFFF, math.floor(math.cos(2 * math.pi * k / 2048) * 32768 + 0.5)) & 0xFFFF) << 16
            | (word & 0xFFFF) for k, word in enumerate(WORDS)]


# twiddle table and window (R7)

def test_r7_table_words():
    assert WORDS[0] == 0x7FFF_0000
    assert WORDS[1] == 0x7FFF_0065
    assert WORDS[255] == 0x5AC9_5A3B
    for k, word in enumerate(WORDS):
        angle = 2 * math.pi * k / 2048
        for field, exact in ((word >> 16, math.cos(angle)), (word & 0xFFFF, math.sin(angle))):
            assert field < 0x8000, f"word {k} field {field:#x} reads negative"
            assert abs(field - min(32767.0, exact * 32768)) <= 0.5, f"word {k}"


def test_r7_twiddle_derivation():
    assert model.twiddle(0, WORDS) is None
    assert model.twiddle(512, WORDS) is None
    assert model.twiddle(256, WORDS) == (0x5A82, 0x5A82)
    assert model.twiddle(768, WORDS) == (-0x5A82, 0x5A82)
    for k in range(1, 1024):
        if k == 512:
            continue
        cos, sin = model.twiddle(k, WORDS)
        angle = 2 * math.pi * k / 2048
        assert abs(cos - math.cos(angle) * 32768) <= 1.0, f"cos of W^{k}"
        assert abs(sin - math.sin(angle) * 32768) <= 1.0, f"sin of W^{k}"


def test_r7_w512_is_minus_j():
    cosines, sines = model.twiddle_arrays(WORDS)
    a_re, a_im = np.array([700]), np.array([-100])
    b_re, b_im = np.array([-1300]), np.array([-700])
    for k, expected in ((0, (1000, 300)), (512, (300, -1000)), (256, (919, -495)), (768, (-495, -919))):
        result = model.butterfly(a_re, a_im, b_re, b_im, np.array([k]), cosines, sines)
        assert (result[0][0], result[1][0]) == (-300, -400)
        assert (result[2][0], result[3][0]) == expected, (k, result)

    # stage 9 has span 2, so every odd butterfly uses W^512
    assert {(j % 2) << 9 for j in range(1024)} == {0, 512}


def test_r7_window_codes():
    codes = [model.window_code(n, WORDS) for n in range(model.POINTS)]
    assert codes[0] == 1
    assert codes[512] == 32768 and codes[1536] == 32768
    assert codes[1020] == 65534
    assert all(codes[n] == 65535 for n in range(1021, 1028))
    assert all(codes[n] == codes[model.POINTS - n] for n in range(1, model.POINTS))
    assert all(codes[n] <= codes[n + 1] for n in range(1024))
    assert max(codes) == 65535


def test_r7_fullscale_tone():
    _, _, state, results = case_run("fullscale")
    real, imag = results[0]["real"], results[0]["imag"]
    assert real[0][1024] == -2048 and imag[0][1024] == 2047
    assert np.abs(real).max() == 2048 and np.abs(imag).max() == 2048

    # no wrap at the window centre
    windowed_re = model.window(real[0], WORDS)
    windowed_im = model.window(imag[0], WORDS)
    assert windowed_re[1024] == -32767 and windowed_im[1024] == 32752
    assert np.all(windowed_re * real[0] >= 0) and np.all(windowed_im * imag[0] >= 0)

    for chain in range(model.CHAINS):
        result = spectrum(real[chain], imag[chain], WORDS)
        assert np.argmax(np.abs(result)) == cases.FULLSCALE_BIN
        assert np.max(np.abs(result - float_transform(real[chain], imag[chain]))) <= 8.0

    assert int(np.argmax(state.maps[5])) == 11 and state.maps[5].max() == state.maps[:8].max()
    assert model.spur_fields(state.spurs[5])["bin"] == 11


def test_r7_rounding_loader_fails():
    words = rounding_loader_words()
    assert words[0] >> 16 == 0x8000 and words[1] >> 16 == 0x8000 and words[2:] == WORDS[2:]
    assert model.window_code(1023, words) == 0
    _, _, _, results = case_run("fullscale")
    real, imag = results[0]["real"][0], results[0]["imag"][0]
    assert np.max(np.abs(spectrum(real, imag, words) - float_transform(real, imag))) > 100


def test_transform_matches_float():
    rng = np.random.default_rng(11)
    for _ in range(3):
        real = rng.integers(-2048, 2048, model.POINTS)
        imag = rng.integers(-2048, 2048, model.POINTS)
        assert np.max(np.abs(spectrum(real, imag, WORDS) - float_transform(real, imag))) <= 8.0


# log code and fold

def test_log_code():
    assert [model.log_code(s) for s in (0, 1, 2, 3, 5, 1024)] == [0, 0, 1024, 1536, 2304, 10240]
    assert model.log_code(2 ** 35 - 1) == 35839
    assert model.log_code(2 ** 35) == 35840
    assert model.DC_HIGH_SCALE == round(1024 * math.log2(4 / 2))
    assert model.DC_LOW_SCALE == round(1024 * math.log2(4 / 3))


def test_fold_channel_and_bin():
    powers = np.zeros((model.CHAINS, model.POINTS), dtype=np.int64)
    powers[2, 601] = 1 << 20
    powers[0, 1301] = 1 << 10
    codes = model.fold(powers, 4)
    assert sorted(codes) == list(range(32, 40))
    assert codes[38][22] == 20 * 1024
    assert codes[33][5] == 10 * 1024

    # the dc map bins get their scale even when empty
    assert codes[36][0] == 1024 and codes[35][63] == 425
    assert sum(sum(c) for c in codes.values()) == 30 * 1024 + 1024 + 425


def test_map_memory_layout():
    state = model.ScanState()
    state.maps[:, :] = np.arange(64 * 64).reshape(64, 64)
    memory = state.map_memory()
    for channel in (0, 17, 63):
        for bin_index in (0, 5, 22, 63):
            macro = bin_index >> 2 & 3
            row = 4 * channel + (bin_index >> 4)
            lane = bin_index & 3
            assert memory[256 * macro + row] >> (16 * lane) & 0xFFFF == 64 * channel + bin_index


def test_sample_packing():
    real = np.zeros((4, model.POINTS), dtype=np.int64)
    imag = np.zeros((4, model.POINTS), dtype=np.int64)
    real[0][0], imag[0][0] = -1, 1
    real[3][0], imag[3][0] = 2047, -2048
    word = model.pack_samples(real, imag)[0]
    assert word == 0x800_7FF_000_000_000_000_001_FFF


# average (R9) and first scan

def test_r9_truncation_sticks_at_zero():
    truncated = 0
    rounded = 0
    for _ in range(100):
        truncated = truncated + ((5 - truncated) >> 3)
        rounded = model.average(rounded, 5, 3)
    assert truncated == 0
    assert abs(rounded - 5) <= 4

    # at weight 4 rounding alone would also stay at 0, so the first scan must store L
    assert model.average(0, 5, 4) == 0
    state = model.ScanState(config=model.Config(average_weight=4))
    real = np.ones((4, model.POINTS), dtype=np.int64)
    codes = state.scan(0, 0, real, real)
    assert all(state.maps[0][b] == codes[0][b] for b in range(64))


def test_r9_rounded_average_settles():
    for weight in range(8):
        half = 1 << (weight - 1) if weight else 0
        for target in (0, 5, 1024, 2304, 2305, 30001, 65535):
            for start in (0, 1000, 40000, 65535):
                value = start
                for _ in range(3000):
                    value = model.average(value, target, weight)
                assert -half <= value - target <= half, f"w {weight} L {target} from {start}: {value}"
                assert value == model.average(value, target, weight)
                if weight <= 1:
                    assert abs(value - target) <= 1


def test_r9_constant_floor_after_clear():
    _, _, _, results = case_run("average")
    fresh = results[0]["codes"]
    for result in results:
        for channel, codes in fresh.items():
            assert np.all(np.abs(result["map_codes"][channel] - np.array(codes)) <= 1)
    assert np.array_equal(results[0]["map_codes"][48:56], np.array([fresh[c] for c in range(48, 56)]))


def test_first_scan_stores_code():
    config = model.Config(average_weight=2)
    state = model.ScanState(config=config)
    rng = np.random.default_rng(5)
    signals = [model.quantize(cases.interferers([(-20, cases.fft_bin(3, 7))], rng)) for _ in range(3)]

    first = state.scan(1, 2, *signals[0])
    assert [state.measured[c] for c in range(64)] == [16 <= c < 24 for c in range(64)]
    for channel, codes in first.items():
        assert list(state.maps[channel]) == codes
    before = state.maps.copy()

    second = state.scan(1, 2, *signals[1])
    for channel, codes in second.items():
        expected = [model.average(int(before[channel][b]), codes[b], 2) for b in range(64)]
        assert list(state.maps[channel]) == expected

    state.scan(2, 3, *signals[2])
    assert not state.measured[16] and state.measured[24]
    third = state.scan(1, 2, *signals[2])
    for channel, codes in third.items():
        assert list(state.maps[channel]) == codes


# clears

def test_band_change_clears():
    _, scans, _, results = case_run("band_change")
    for channel in range(8):
        assert list(results[1]["map_codes"][channel]) == results[1]["codes"][channel]
    assert results[0]["spurs"][5] and not results[1]["spurs"][5]
    for (band, channel), command in zip(scans[1].selects, results[1]["commands"]):
        fields = decode(command)
        assert fields["no_data"] == (band != 2 or channel >= 8)


def test_reset_clears():
    state = model.ScanState()
    rng = np.random.default_rng(6)
    state.scan(0, 0, *model.quantize(cases.interferers([(-10, cases.fft_bin(2, 9))], rng)))
    assert any(state.spurs) and decode(state.select(0, 2))["no_data"] == 0
    state.reset()
    assert not state.maps.any() and not any(state.spurs) and not any(state.measured)
    assert decode(state.select(0, 2))["no_data"] == 1
    state.configure(model.Config())
    assert decode(state.select(0, 2))["no_data"] == 1


# spur detection and tracking

def test_spur_candidate():
    codes = [4000] * 64
    assert model.spur_candidate(codes, 3401) is None

    # quarter floor 4226 includes the bin itself
    codes[7] = codes[40] = 7627
    assert model.spur_candidate(codes, 3401) == (7, 7627)
    codes[7] = 7626
    assert model.spur_candidate(codes, 3401) == (40, 7627)
    codes[40] = 7626
    assert model.spur_candidate(codes, 3401) is None


def test_spur_table_rules():
    entry = model.spur_update(0, 9, (12, 0x5A10), 4)
    assert entry == model.spur_entry(9, 12, 0x5A, 1, 0)
    assert model.spur_update(0, 9, None, 4) == 0

    hit = model.spur_update(model.spur_entry(9, 12, 0x5A, 15, 3), 9, (12, 0x4000), 4)
    assert hit == model.spur_entry(9, 12, 0x40, 15, 0)

    assert model.spur_update(entry, 9, (30, 0x5B00), 4) == model.spur_entry(9, 30, 0x5B, 1, 0)
    assert model.spur_update(entry, 9, (30, 0x5AFF), 4) == model.spur_entry(9, 12, 0x5A, 1, 1)
    aged = model.spur_entry(9, 12, 0x5A, 2, 2)
    assert model.spur_update(aged, 9, None, 4) == model.spur_entry(9, 12, 0x5A, 2, 3)
    assert model.spur_update(model.spur_entry(9, 12, 0x5A, 2, 3), 9, None, 4) == 0
    assert model.spur_update(entry, 9, None, 0) == 0
    assert model.spur_update(entry, 9, None, 1) == 0
    assert model.spur_update(model.spur_entry(9, 12, 0x5A, 2, 6), 9, None, 7) == 0


def test_spur_ageing_case():
    _, _, _, results = case_run("spur_ageing")
    fields = [[model.spur_fields(entry) for entry in result["spurs"]] for result in results]
    assert (fields[1][57]["valid"], fields[1][57]["age"]) == (1, 1)
    assert (fields[1][60]["bin"], fields[1][60]["age"]) == (5, 1)
    assert (fields[1][62]["hits"], fields[1][62]["age"]) == (2, 0)
    assert not results[2]["spurs"][57] and not results[2]["spurs"][60]
    assert (fields[2][62]["bin"], fields[2][62]["hits"]) == (51, 1)


# planner and command

def test_planner():
    codes = [1000] * 64
    codes[9] = codes[3] = 9000
    codes[60] = 8000
    codes[20] = 4820
    mean, backoff, notches = model.plan(codes, 3401, 8000)
    assert mean == 1419
    assert notches == [(3, True), (9, True), (60, True), (20, True)]
    codes[20] = 4819
    mean, backoff, notches = model.plan(codes, 3401, 8000)
    assert mean == 1419
    assert notches == [(3, True), (9, True), (60, True), (20, False)]
    assert backoff == 1000 // 64
    assert model.plan(codes, 3401, 9001)[1] == 0
    assert model.plan(codes, 3401, 0)[1] == 140
    assert model.plan([65535] * 64, 0, 0)[1] == 255


def test_command_encoding():
    command = model.encode_command(2, 45, mean=0xBEEF, backoff=0x81,
                                   notches=[(63, True), (1, False), (17, True), (40, True)])
    assert command == 0xA110_3FBE_EF81_D0AD
    assert model.encode_command(3, 63, no_data=True) == 0x1FF


def test_command_no_data_cases():
    state = model.ScanState()
    assert state.select(0, 0) == model.encode_command(0, 0, no_data=True)

    rng = np.random.default_rng(7)
    state.scan(1, 0, *model.quantize(cases.interferers([(-10, cases.fft_bin(2, 9))], rng)))
    assert decode(state.select(1, 2))["no_data"] == 0
    assert decode(state.select(0, 2))["no_data"] == 1
    assert decode(state.select(1, 8))["no_data"] == 1

    state.clear_running = True
    assert decode(state.select(1, 2))["no_data"] == 1
    state.clear_running = False
    state.config_valid = False
    assert state.select(1, 2) == model.encode_command(1, 2, no_data=True)


# dc offset (R10)

def test_r10_dc_offset():
    config, _, state, results = case_run("dc_offset")
    total = np.sum(state.powers, axis=0)
    assert min(total[2047], total[0], total[1]) > 1000 * np.median(total)
    assert not any(results[0]["spurs"])
    for command in results[0]["commands"]:
        assert decode(command)["valid"] == [0, 0, 0, 0]

    # kept in, the dc bins would have made a spur at channel 8s+4 bin 0 and at 8s+3 bin 63
    upper_with_dc = total[0:4].sum()
    lower_with_dc = total[2044:2048].sum()
    for code, channel in ((model.log_code(upper_with_dc), 12), (model.log_code(lower_with_dc), 11)):
        floor = sum(int(c) for c in state.maps[channel][:16]) // 16
        assert code - floor >= config.spur_threshold


# tone in each half (R11)

def test_r11_halves():
    _, _, state, results = case_run("halves")
    expected = {601: (38, 22), 1301: (33, 5)}
    assert sorted(frequency for _, frequency in cases.HALVES_TONES) == sorted(expected)
    for frequency, (channel, bin_index) in expected.items():
        assert int(np.argmax(state.maps[channel])) == bin_index
        spur = model.spur_fields(state.spurs[channel])
        assert (spur["valid"], spur["bin"]) == (1, bin_index)

        # the mirror image and the other half of the word hold only the floor
        for other in ((2048 - frequency) % 2048, (frequency + 1024) % 2048):
            half_offset = 0 if other < 1024 else 1024
            q = (other - half_offset) // 4
            other_channel = 8 * 4 + (4 if other < 1024 else 0) + q // 64
            assert state.maps[other_channel][q % 64] < state.maps[channel][bin_index] - 10000
    assert sorted(c for c in range(64) if state.spurs[c]) == [33, 38]


# levels (R4)

def test_r4_levels():
    config, _, state, results = case_run("levels")
    for result in results:
        peaks = [int(result["map_codes"][16 + i].max()) for i in range(8)]
        assert all(int(np.argmax(result["map_codes"][16 + i])) == 32 for i in range(8))
        assert all(a < b for a, b in zip(peaks, peaks[1:])), peaks

        backoffs = [decode(command)["backoff"] for command in result["commands"]]
        assert backoffs == [min(255, max(0, p - config.backoff_reference) // 64) for p in peaks]
        assert all(a < b for a, b in zip(backoffs, backoffs[1:]) if 0 < b < 255), backoffs
        assert backoffs[0] == 0 and backoffs[-1] > 200

    # a linear 16-bit map would read the four strongest alike
    total = np.sum(state.powers, axis=0)
    sums = [int(total[int(cases.fft_bin(i, 32)) - 1:int(cases.fft_bin(i, 32)) + 3].sum()) for i in range(8)]
    assert len({min(65535, s) for s in sums[4:]}) == 1


def test_cases_up_to_date():
    folder = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        cases.write_hex(scratch / "twiddle_words.hex", WORDS, 8, 256)
        assert (scratch / "twiddle_words.hex").read_text() == (folder / "twiddle_words.hex").read_text()
        for name in cases.CASES:
            config, scans, _, results = case_run(name)
            cases.write_case(scratch / name, config, scans, results)
            written = sorted(path.name for path in (folder / name).glob("*.hex"))
            assert written == sorted(path.name for path in (scratch / name).glob("*.hex")), name
            for file_name in written:
                assert (scratch / name / file_name).read_text() == (folder / name / file_name).read_text(), \
                    f"{name}/{file_name} differs from the model"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
