#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected results as $readmemh files beside this script."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import bsp_model as model
import stimulus as st

WIDE_FRAMES = 1280
FULL_SCALE_FRAMES = 400
BAND = 3
CHANNEL = {-1: 0.06 * np.exp(0.9j), 0: 1.0, 1: 0.15 * np.exp(0.6j), 2: -0.04}

# Narrow carrier on lane 4, a fifth of the subband rate wide and a tenth of it off the centre, so that the
# correlation turns by 36 degrees from one lag to the next. The channel keeps the true lag's correlation at 0
# degrees, where |Re| + |Im| reads lowest against its neighbours.
NARROW_FRAMES = 2000
NARROW_LANE = 4
NARROW_CARRIERS = [(NARROW_LANE / 8 + 0.025, 0.05, 1.0)] + [(k / 8, 0.1, 0.3) for k in range(8) if k != NARROW_LANE]
NARROW_CHANNEL = {0: 1.0, 1: 0.1 * np.exp(1.0j)}
NARROW_REF_START = 200
NARROW_OBS_START = 178
NARROW_OFFSET = 20
NARROW_TRUE_LAG = NARROW_REF_START - NARROW_OBS_START - NARROW_OFFSET

# Library sets for the wide case, one per lane: (taps, trim start value)
WIDE_SETS = [
    ([0, 0.9 * np.exp(0.3j), 0, 0], 1.0),
    ([-1 / 16 * np.exp(-0.4j), 9 / 16 * np.exp(-0.4j), 9 / 16 * np.exp(-0.4j), -1 / 16 * np.exp(-0.4j)], 1.1),
    ([0, 0, 0.85 * np.exp(1.0j), 0], 1.0),
    ([0, 0, 0, 0.95 * np.exp(-2.0j)], 0.8 * np.exp(0.5j)),
    ([0.7, 0.15j, 0, 0], 1.2),
    ([0.05, 0.8, -0.1 + 0.05j, 0.02], 1.0),
    ([0, 0.6, 0.3, 0], np.exp(0.2j)),
    ([0.1j, 0.5, 0.5, 0.1j], 1.0),
]


def write(name, words, digits, title):
    path = os.path.join(HERE, name)
    with open(path, "w") as handle:
        handle.write("// Made by tests/cases/gen_cases.py: %s\n" % title)
        for word in words:
            handle.write("%0*x\n" % (digits, word))
    return path


def lane_outputs(frames, sets=None):
    block = model.Block()
    if sets is not None:
        for lane, words in zip(block.lanes, sets):
            lane.load_set(words)
    subs = []
    outs = []
    for frame in frames:
        sub, out = block.frame(frame)
        subs.append(sub)
        outs.append(out)
    return subs, outs


def library_file(name, sets, title):
    words = [w for set_words in sets for w in set_words]
    write(name, words, 8, title)


def wide_cases():
    carriers = [(k / 8 + 0.004 * (k - 3.5), 0.1, 1.0 - 0.07 * k) for k in range(8)]
    frames = st.composite(WIDE_FRAMES, carriers, 1900, 30)
    write("wide_input.hex", [model.pack_frame(f) for f in frames], 24,
          "in_data of accepted frame m, wide mode, 8 noise carriers")

    subs, passthrough = lane_outputs(frames)
    write("wide_sub.hex", [model.pack_bus(s) for s in subs], 64,
          "subband bus after frame m, lane k at [32k+31:32k]")
    write("wide_out_pass.hex", [model.pack_bus(o) for o in passthrough], 64,
          "n-th output word of lane k at [32k+31:32k], lanes at reset state")

    sets = [model.library_words(st.tap_set(taps), st.q214(complex(trim))) for taps, trim in WIDE_SETS]
    library_file("wide_lib.hex", sets,
                 "library set of lane k (wide, band %d) at lines 6k..6k+5, words 0-5" % BAND)
    _, loaded = lane_outputs(frames, sets)
    write("wide_out_lib.hex", [model.pack_bus(o) for o in loaded], 64,
          "n-th output word of lane k at [32k+31:32k], wide_lib.hex sets reloaded before traffic")
    return [[s[k] for s in subs] for k in range(8)]


def full_scale_case():
    n = np.arange(4 * FULL_SCALE_FRAMES)
    tone = 2047 * np.exp(2j * np.pi * (2 / 8 + 0.01) * n)
    frames = st.frames_of(st.quantize(tone, 12))
    write("fs_input.hex", [model.pack_frame(f) for f in frames], 24,
          "in_data of accepted frame m, full-scale tone in subband 2")

    words = model.library_words([(0, 0), (28672, 0), (0, 0), (0, 0)], (20480, 0))
    sets = [words] * 8
    library_file("fs_lib.hex", sets, "library set of lane k (wide, band %d): tap 1 = 1.75, trim 1.25" % BAND)
    _, outs = lane_outputs(frames, sets)
    write("fs_out.hex", [model.pack_bus(o) for o in outs], 64,
          "n-th output word of lane k at [32k+31:32k], fs_lib.hex sets reloaded before traffic")


def training_case(name, ref, obs, lane, count, step, offset, lib_write, title):
    cfg = model.encode_train_cfg(lane, count, step, offset, lib_write)
    result = model.train_from_cfg(ref, obs, cfg)
    write("train_%s_ref.hex" % name, [model.pack(s) for s in ref], 8,
          "%s: reference capture {I16,Q16}" % title)
    write("train_%s_obs.hex" % name, [model.pack(s, 14) for s in obs], 7,
          "%s: observation capture {I14,Q14}" % title)
    write("train_%s_result.hex" % name, model.result_words(cfg, result), 8,
          "%s: TRAIN_CFG, lag, k, RESULT_TAP 0-5, library word 4" % title)
    weights = result["weights"] + [(0, 0)] * (6 - len(result["weights"]))
    write("train_%s_w.hex" % name, [model.pack(w, 24) for w in weights], 12,
          "%s: tap accumulators {re24, im24} before normalization, taps 0-5" % title)
    return result


def training_cases(lanes):
    results = {}

    # Observation = unity loopback of the lane's subband through a short channel, plus noise
    stream = lanes[3]
    obs_stream = st.observation(stream, CHANNEL, 1.0, 0, 1.5, 21)
    ref = stream[100:1124]
    results["r2_a"] = training_case("r2_a", ref, obs_stream[79:1103], 3, 4, 5, 20, 0,
                                    "lane 3, observation aligned at offset + 1")
    results["r2_b"] = training_case("r2_b", ref, obs_stream[81:1105], 3, 4, 5, 20, 0,
                                    "lane 3, same observation two samples later")

    stream = lanes[6]
    obs_stream = st.observation(stream, CHANNEL, 1.0, 0, 1.5, 22)
    results["t3"] = training_case("t3", stream[100:1124], obs_stream[79:1103], 6, 3, 6, 24, 0,
                                  "lane 6, three taps, negative lag")

    # Loopback gain away from unity moves the tap sum, so the normalization shift is exercised both ways.
    stream = lanes[1]
    obs_stream = st.observation(stream, CHANNEL, 0.6, 0, 1.5, 24)
    results["gain_low"] = training_case("gain_low", stream[100:1124], obs_stream[80:1104], 1, 4, 5, 20, 1,
                                        "lane 1, loopback gain 0.6")
    stream = lanes[4]
    obs_stream = st.observation(stream, CHANNEL, 2.5, 0, 1.5, 25)
    results["gain_high"] = training_case("gain_high", stream[100:1124], obs_stream[80:1104], 4, 4, 5, 20, 1,
                                         "lane 4, loopback gain 2.5")

    rng = np.random.default_rng(50)
    silent = [(int(a), int(b)) for a, b in rng.integers(-1, 2, size=(1024, 2))]
    results["r14"] = training_case("r14", lanes[5][100:1124], silent, 5, 4, 5, 20, 0,
                                   "lane 5, silent observation window")

    carrier = st.composite(2400, [(2 / 8, 0.1, 1.0)], 2047, 40)
    stream = [row[2] for row in model.AnalysisBank().run(carrier)]
    obs_stream = st.observation(stream, CHANNEL, 1.0, 12, 1.5, 23)
    results["r3"] = training_case("r3", stream[200:1224], obs_stream[200:1224], 2, 4, 4, 12, 1,
                                  "lane 2, full-scale carrier, observation at -6 dBFS, library write")
    return results


def narrow_case(results):
    frames = st.composite(NARROW_FRAMES, NARROW_CARRIERS, 1900, 41)
    write("lag_narrow_input.hex", [model.pack_frame(f) for f in frames], 24,
          "in_data of accepted frame m, narrow carrier in subband %d" % NARROW_LANE)

    stream = [row[NARROW_LANE] for row in model.AnalysisBank().run(frames)]
    obs_stream = st.observation(stream, NARROW_CHANNEL, 1.0, 0, 1.5, 26)
    ref = stream[NARROW_REF_START:NARROW_REF_START + 1024]
    obs = obs_stream[NARROW_OBS_START:NARROW_OBS_START + 1024]
    results["lag_narrow"] = training_case("lag_narrow", ref, obs, NARROW_LANE, 4, 5, NARROW_OFFSET, 0,
                                          "lane %d, narrow carrier, true lag %d" % (NARROW_LANE, NARROW_TRUE_LAG))


def main():
    lanes = wide_cases()
    full_scale_case()
    results = training_cases(lanes)
    narrow_case(results)
    for name, result in results.items():
        taps = " ".join("%08x" % model.pack(t) for t in result["taps"])
        print("%-5s lag %2d  k %2d  taps %s" % (name, result["lag"], result["k"], taps))


if __name__ == "__main__":
    main()
