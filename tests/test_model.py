#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import traceback
from dataclasses import replace
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import tiv_model as model  # noqa: E402

RESET = model.Config()
CASES = ROOT / "tests" / "cases"
CASE_NAMES = (
    "workload",
    "traffic",
    "boundary_default",
    "boundary_extreme",
    "boundary_noseed",
    "boundary_zero",
    "review",
    "boundary_window",
    "boundary_veto",
    "boundary_slope",
)


def word(pt, eta=0, phi=0, z0=0):
    return pt << 34 | (eta % 2048) << 23 | (phi % 1024) << 13 | (z0 % 1024) << 3


def run(sectors, config=RESET):
    return model.run_crossing([sectors.get(sector, []) for sector in range(16)], config)


def ranked(outputs):
    return [(w >> 59 & 0xF, w >> 57 & 0x3, w >> 39 & 0x3FFFF) for w in outputs if w >> 63]


def test_two_tracks():
    # d2 = 10^2 + 20^2 = 500 and |dz0| = 3, so the second track is signal
    tiles, outputs = run({5: [word(100, -3, 7, -2), word(30, 7, 27, 1)]})
    slot = tiles[5][0]
    assert (slot.present, slot.vetoed, slot.rank, slot.sig, slot.iso) == (True, False, 0, 130, 0), slot
    assert (slot.eta, slot.phi, slot.z0) == (-3, 7, -2), slot
    assert outputs == [0xA800417FD01FFE00] + [0] * 11, [hex(w) for w in outputs]
    assert model.slot_word(slot) == 0x0010_0041_7FD0_1FFE, hex(model.slot_word(slot))
    assert [s.present for slots in tiles for s in slots].count(True) == 1


def test_veto_at_threshold():
    # threshold 8 + (100 * 2 >> 4) = 20, and 8 + (103 * 2 >> 4) = 8 + 12 = 20
    tiles, outputs = run({
        0: [word(100), word(20, 0, 60)],
        1: [word(100), word(21, 0, 60)],
        2: [word(103), word(20, 0, 60)],
        3: [word(103), word(21, 0, 60)],
    })
    assert [(t[0].iso, t[0].vetoed) for t in tiles[:4]] == [(20, False), (21, True), (20, False), (21, True)]
    assert outputs[:3] == [0x9000338000000000, 0x8000320000000000, 0], [hex(w) for w in outputs[:3]]


def test_veto_slope_and_offset():
    # threshold 0 + (16 * 255 >> 4) = 255
    config = replace(RESET, seed_pt_min=0, veto_a=0, veto_b=255)
    tiles, _ = run({0: [word(16), word(255, 0, 60)], 1: [word(16), word(256, 0, 60)]}, config)
    assert [tiles[0][0].vetoed, tiles[1][0].vetoed] == [False, True]

    # with a zero slope any ISO above VETO_A vetoes
    config = replace(RESET, veto_a=5, veto_b=0)
    tiles, _ = run({0: [word(16000), word(5, 0, 60)], 1: [word(16000), word(6, 0, 60)]}, config)
    assert [tiles[0][0].vetoed, tiles[1][0].vetoed] == [False, True]


def test_radius_edges():
    # 26^2 = 676 and 26^2 + 1 = 677, 102^2 = 10404 and 102^2 + 1 = 10405
    config = replace(RESET, r_sig2=676, r_iso2=10404)
    tiles, _ = run({
        0: [word(200), word(1, 26, 0), word(2, 26, 1), word(4, 102, 0), word(8, 1, 102)],
        1: [word(200), word(1, -10, -24), word(2, 0, -102)],
    }, config)
    assert (tiles[0][0].sig, tiles[0][0].iso) == (201, 6), tiles[0][0]
    assert (tiles[1][0].sig, tiles[1][0].iso) == (201, 2), tiles[1][0]


def test_pick_tie():
    etas = [-900, -600, -300, 0, 300]
    tiles, outputs = run({3: [word(100, eta) for eta in etas]})
    assert [slot.eta for slot in tiles[3]] == etas[:model.SEEDS]
    assert [slot.rank for slot in tiles[3]] == list(range(model.SEEDS))
    assert ranked(outputs) == [(3, rank, 100) for rank in range(model.SEEDS)]


def test_pick_order_by_pt():
    tiles, _ = run({0: [word(50, -900), word(90, -600), word(70, -300), word(90, 0), word(60, 300)]})
    assert [slot.eta for slot in tiles[0]] == [-600, 0, -300, 300][:model.SEEDS]


def test_sig_tie():
    # sector 2 seed rank 1 has SIG 180 + 20 = 200, equal to sector 9 rank 0
    _, outputs = run({
        9: [word(200, 0)],
        2: [word(250, -600), word(180, 300), word(20, 304)],
    })
    assert ranked(outputs) == [(2, 0, 250), (2, 1, 200), (9, 0, 200)]


def test_rank_by_sig_not_seed_pt():
    # sector 1 has the lower seed pT, but 100 + 120 + 120 = 340 in its signal cone
    _, outputs = run({0: [word(300)], 1: [word(100, 0, 30), word(120, 5, 51), word(120, -5, 52)]})
    assert ranked(outputs) == [(1, 0, 340), (0, 0, 300)]


def test_thirteen_survivors():
    _, outputs = run({sector: [word(100 + sector)] for sector in range(13)})
    assert ranked(outputs) == [(sector, 0, 100 + sector) for sector in range(12, 0, -1)]


def test_saturation():
    # |eta difference| 2047 saturates to 255, d2 = 65025 is outside the reset radii
    pair = [word(200, -1024), word(1, 1023)]
    tiles, _ = run({0: pair})
    assert (tiles[0][0].sig, tiles[0][0].iso) == (200, 0)
    tiles, _ = run({0: pair}, replace(RESET, r_sig2=65025))
    assert tiles[0][0].sig == 201

    # deta 256 would be 0 if truncated to 8 bits
    tiles, _ = run({0: [word(200, 0), word(1, 256), word(2, 0, 256), word(4, 255, 255, 0)]}, replace(RESET, r_iso2=130049))
    assert (tiles[0][0].sig, tiles[0][0].iso) == (200, 3), tiles[0][0]


def test_sums_at_maximum():
    blob = [word(16383, k % 4, k // 4) for k in range(16)]
    tiles, outputs = run({0: blob})
    assert [slot.sig for slot in tiles[0]] == [262128] * model.SEEDS
    assert outputs[:2] == [0x81FFF80000000000, 0x83FFF80010000000], [hex(w) for w in outputs[:2]]


def test_seed_threshold_and_home_range():
    tiles, _ = run({
        0: [word(40)],
        1: [word(41)],
        2: [word(100, 0, -50)],
        3: [word(100, 0, 50)],
        4: [word(100, 0, -51)],
        5: [word(100, 0, 49)],
    })
    assert [tiles[s][0].present for s in range(6)] == [False, True, True, False, False, True]


def test_z0_window_signed():
    # seed at z0 -1 and DZ 10, so z0 from -11 to 9 is in the window
    tiles, _ = run({0: [word(100, 0, 0, -1), word(1, 1, 0, 9), word(2, 2, 0, -11),
                        word(4, 3, 0, 10), word(8, 4, 0, -12), word(16, 5, 0, 511)]})
    assert tiles[0][0].sig == 103


def test_no_home_range():
    sectors = {sector: [word(16383, 0, phi) for phi in (-1, 0, 1)] for sector in range(16)}
    tiles, outputs = run(sectors, model.Config(0, 0, 0, 0, 0, 0, 0))
    assert not any(slot.present for slots in tiles for slot in slots)
    assert outputs == [0] * 12
    tiles, _ = run(sectors, replace(RESET, seed_pt_min=16383))
    assert not any(slot.present for slots in tiles for slot in slots)


def test_config_range():
    for field, value in (("seed_pt_min", 1 << 14), ("r_sig2", 1 << 17), ("veto_b", 256), ("pick_phi", 512)):
        try:
            replace(RESET, **{field: value})
        except ValueError:
            continue
        raise AssertionError(f"{field} = {value} accepted")


def test_package_parse():
    with tempfile.TemporaryDirectory() as folder:
        package = Path(folder) / "tiv_pkg.sv"
        package.write_text("package tiv_pkg;\n  localparam int SEEDS = 4;\nendpackage\n")
        assert model.read_seeds(package) == 4
        for text in ("package tiv_pkg;\nendpackage\n",
                     "  localparam int SEEDS = 5;\n",
                     "  localparam int SEEDS = 3;\n  localparam int SEEDS = 2;\n",
                     "  localparam int SEEDS = X;\n"):
            package.write_text(text)
            try:
                model.read_seeds(package)
            except model.PackageError:
                continue
            raise AssertionError(f"parsed {text!r}")


def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


def test_case_files():
    for name in CASE_NAMES:
        config = data_lines(CASES / f"{name}.cfg.hex")
        assert len(config) == 8, name
        crossings = int(config[7], 16)
        sizes = {"in": 256 * crossings, "out": 12 * crossings, "cnt": 5, "slots": 16 * model.SEEDS * crossings}
        for kind, size in sizes.items():
            path = CASES / f"{name}.{kind}.hex"
            assert path.read_text().startswith("// generated by tests/gen_cases.py"), path
            assert len(data_lines(path)) == size, f"{path.name} has {len(data_lines(path))} lines, not {size}"


def test_cases_regenerate():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), folder],
                       check=True, stdout=subprocess.DEVNULL)
        fresh = {path.name: path.read_bytes() for path in Path(folder).iterdir()}
    committed = {path.name: path.read_bytes() for path in CASES.glob("*.hex")}
    assert sorted(fresh) == sorted(committed), f"{sorted(fresh)} against {sorted(committed)}"
    differ = [name for name in sorted(fresh) if fresh[name] != committed[name]]
    assert not differ, f"regenerated files differ: {', '.join(differ)}"


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=-1, file=sys.stdout)
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
