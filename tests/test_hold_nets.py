"""hold_nets.py trim: the vias onto lost pins go, and only the stubs that they leave open go with them."""

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "eco"))
import hold_nets  # noqa: E402

WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.018}
VIAS = {"VIA12": ["M1", "V1", "M2"], "VIA23": ["M2", "V2", "M3"]}
UNITS = 4000


def pin(x, y):
    """An M1 pin shape around a via point."""
    return ("M1", x - 9, y - 40, x + 9, y + 40)


def trim(paths, lost, pins):
    wiring = " NEW ".join(paths)
    return hold_nets.trim("tie", wiring, set(lost), pins, WIDTHS, VIAS, UNITS)


def test_stub_cut_back_to_the_branch():
    # A tie net on M2 along one row: lost pins at 100 and 200, kept pins at
    # 250 (a via in the middle of the segment 200 to 400) and at 400. The
    # piece from 200 to 250 and everything west of it goes; 250 to 400 stays.
    paths = [
        "M2 ( 100 50 ) ( 200 50 )",
        "M2 ( 200 50 ) ( 400 50 )",
        "M1 ( 100 50 ) VIA12",
        "M1 ( 200 50 ) VIA12",
        "M1 ( 250 50 ) VIA12",
        "M1 ( 400 50 ) VIA12",
        "M2 ( 250 50 ) RECT ( -23 -9 0 9 )",
    ]
    kept, removed = trim(paths, [(100, 50), (200, 50)], [pin(250, 50), pin(400, 50)])
    assert kept == [
        "M2 ( 250 50 ) ( 400 50 )",
        "M1 ( 250 50 ) VIA12",
        "M1 ( 400 50 ) VIA12",
        "M2 ( 250 50 ) RECT ( -23 -9 0 9 )",
    ]
    assert removed == 4


def test_branch_through_an_upper_layer():
    # The lost pin hangs off a bend: M2 to M3 and back to M2. The whole
    # branch up to the junction at 300 goes, the trunk and its extension
    # value stay.
    paths = [
        "M2 ( 100 50 0 ) ( 300 50 )",
        "M2 ( 300 50 ) ( 500 50 )",
        "M2 ( 300 50 ) VIA23 ( 300 200 )",
        "M3 ( 300 200 ) VIA23 ( 350 200 )",
        "M1 ( 100 50 ) VIA12",
        "M1 ( 500 50 ) VIA12",
        "M1 ( 350 200 ) VIA12",
    ]
    kept, removed = trim(paths, [(350, 200)], [pin(100, 50), pin(500, 50)])
    assert kept == [
        "M2 ( 100 50 0 ) ( 300 50 )",
        "M2 ( 300 50 ) ( 500 50 )",
        "M1 ( 100 50 ) VIA12",
        "M1 ( 500 50 ) VIA12",
    ]
    assert removed == 5


def test_untouched_net_keeps_every_piece():
    paths = ["M2 ( 100 50 ) ( 400 50 )", "M1 ( 100 50 ) VIA12", "M1 ( 400 50 ) VIA12"]
    kept, removed = trim(paths, [], [pin(100, 50), pin(400, 50)])
    assert kept == paths
    assert removed == 0


@pytest.mark.parametrize("paths, message", [
    (["M2 ( 100 50 ) VIA99"], "unknown via"),
    (["M2 ( 100 50 ) ( 200 60 )"], "diagonal"),
    (["M9 ( 100 50 ) ( 200 50 )"], "unknown routing layer"),
    (["M2 ( * 50 ) ( 200 50 )"], "bad point"),
])
def test_bad_wiring_is_refused(paths, message):
    with pytest.raises(hold_nets.DefError, match=message):
        trim(paths, [], [])
