import filecmp
from pathlib import Path

import numpy as np
import pytest

import model.merge
import model.tracker
from model import frontend
from model.apron import apron_mismatches, check_frame
from model.casefiles import read_expect, read_stim, read_status
from model.config import COUNT_MAX
from model.gen_cases import CASES, generate
from model.top import run

CASES_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
PLANNED = ["workload", "r1_boundary", "r1_hatch", "r2_alias", "r3_slopes", "r4_r5", "r7_frames", "r8_ramp", "r8_step",
           "errors", "reset_base", "r9_merges"]

_runs = {}


def model_run(name):
    if name not in _runs:
        _runs[name] = run(read_stim(CASES_DIR / name))
    return _runs[name]


def test_every_planned_case_is_generated():
    assert sorted(CASES) == sorted(PLANNED)
    for name in PLANNED:
        for file in ("stim.hex", "expect.hex", "status.hex"):
            assert (CASES_DIR / name / file).is_file(), f"{name}/{file} missing"


@pytest.mark.parametrize("name", PLANNED)
def test_case_matches_model(name):
    block = model_run(name)
    assert read_expect(CASES_DIR / name) == block.output
    assert read_status(CASES_DIR / name) == (block.status, block.irq)
    assert not block.busy
    beats = len(read_stim(CASES_DIR / name))
    assert beats + len(block.output) < 60000


@pytest.mark.parametrize("name", PLANNED)
def test_striped_edges_equal_whole_frame(name):
    block = model_run(name)
    for index, frame in enumerate(block.frames):
        assert check_frame(frame) == [], f"{name} frame {index}"


def test_apron_check_fails_on_a_broken_input(capsys):
    # the innermost apron column of stripe 1 no longer matches stripe 0's last owned column
    frame = model_run("r4_r5").frames[0]
    windows = [w.copy() for w in frame.windows]
    windows[1][:, 3] = 255 - windows[1][:, 3]
    maps = [frontend.stripe_edges(w, frame.config, s) for s, w in enumerate(windows)]
    mismatches = apron_mismatches(windows, maps, frame.config)
    with capsys.disabled():
        print(f"\nbroken apron of stripe 1: the edge map check reports {len(mismatches)} positions, "
              f"first {mismatches[:3]}")
    assert mismatches
    assert all(x == frame.config.owned for x, _ in mismatches)


def test_generator_reproduces_the_committed_files(tmp_path):
    for name in PLANNED:
        generate(name, tmp_path)
        for file in ("stim.hex", "expect.hex", "status.hex", "case.txt"):
            assert filecmp.cmp(tmp_path / name / file, CASES_DIR / name / file, shallow=False), f"{name}/{file}"


def closed_sums(block):
    return [[(y, e, entry.count, entry.sx, entry.sy, entry.sxx, entry.sxy, entry.syy)
             for y, e, entry in t.closed] for f in block.frames for t in f.trackers]


@pytest.mark.parametrize("name, least_saturated", [("r8_ramp", 4), ("r8_step", 0)])
def test_no_field_wraps_below_saturation(monkeypatch, name, least_saturated):
    # the same stream with unbounded sums: every entry that did not saturate has the same sums
    stim = read_stim(CASES_DIR / name)
    bounded_block = run(stim)
    bounded = closed_sums(bounded_block)
    monkeypatch.setattr(model.tracker, "wrap", lambda value, bits: value)
    monkeypatch.setattr(model.merge, "wrap", lambda value, bits: value)
    exact_block = run(stim)
    exact = closed_sums(exact_block)
    saturated = 0
    for bounded_entries, exact_entries in zip(bounded, exact):
        for b, e in zip(bounded_entries, exact_entries):
            if b[2] < COUNT_MAX:
                assert b == e
            else:
                saturated += 1
    assert saturated >= least_saturated
    assert bounded_block.output == exact_block.output
