# -----------------------------------------------------------------------------
# test_tile_cases.py
# Checks of the tile case generator
# -----------------------------------------------------------------------------

import pytest

import fp32
import make_tile_cases
import tile


def test_workload_matches_cluster_tile_0():
    solve, cluster_planes = make_tile_cases.workload_solve()
    planes = {name: [fp32.POSITIVE_ZERO] * tile.POINTS for name in tile.PLANES}
    record = make_tile_cases.run_solve(planes, solve)
    assert record.after == cluster_planes
    assert len(solve.sweeps) == 10


def test_pipe_cancellation_reaches_every_position():
    planes, expected = make_tile_cases.pipe_loads(201, make_tile_cases.PIPE_B_OPERATIONS)
    solve = make_tile_cases.fixed_iterate(201, 0, planes, fp32.POSITIVE_ZERO, make_tile_cases.BETA)
    record = make_tile_cases.run_solve({name: list(values) for name, values in planes.items()}, solve)
    make_tile_cases.check_pipe(record, expected, fp32.POSITIVE_ZERO, make_tile_cases.BETA)
    assert sorted({position for _, _, position in expected}) == list(make_tile_cases.POSITIONS)


def test_special_check_fails_on_a_moved_point(monkeypatch):
    monkeypatch.setattr(make_tile_cases, "EXPONENT_247", tile.COLUMNS * 11 + 5)
    solve = make_tile_cases.general_solve(191, 0, 1, "x", loads=make_tile_cases.special_loads())
    record = make_tile_cases.run_solve({name: [0] * tile.POINTS for name in tile.PLANES}, solve)
    with pytest.raises(AssertionError):
        make_tile_cases.check_specials(record)


def test_stale_flag_check_fails_without_the_infinite_row():
    loads = {"r": make_tile_cases.random_planes(59)["r"]}
    solve = make_tile_cases.general_solve(206, 0, 0, "r", loads=loads)
    record = make_tile_cases.run_solve({name: [0] * tile.POINTS for name in tile.PLANES}, solve)
    with pytest.raises(AssertionError):
        make_tile_cases.check_stale_flags(record)
