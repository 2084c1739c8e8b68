"""count_spares.py on small netlists: gates per change, the 30-gate limit and unreadable input."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_spares"
CHANGES = ["--change", "uniform_code", "u_dst_buf/*", "--change", "ptr_err", "stat_ptr_err"]


def run(base, patched, *arguments):
    result = subprocess.run(
        [sys.executable, str(ROOT / "eco" / "count_spares.py"), str(base), str(patched), *arguments],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def chain_netlists(folder, gates, spares=40):
    """A base with a cluster of spare AND2s and a patched copy whose first gates form one chain into u_dst_buf."""
    def netlist(used):
        lines = ["module relayout_slice (clk,", "    stat_ptr_err);", " input clk;", " output stat_ptr_err;", ""]
        lines.append(" TIELOx1_ASAP7_75t_R spare_r0c0_tielo (.L(spare_r0c0_low));")
        lines.append(" TIELOx1_ASAP7_75t_R \\u_tie_low/u_tie  (.L(stat_ptr_err));")
        for index in range(spares):
            name = f"spare_r0c0_and2x2_{index}"
            if index < used:
                first = "\\u_meta_enc/_081_ " if index == 0 else f"eco_chain{index - 1}"
                lines.append(f" AND2x2_ASAP7_75t_R {name} (.A({first}),")
                lines.append("    .B(\\u_meta_enc/_082_ ),")
                lines.append(f"    .Y(eco_chain{index}));")
            else:
                lines.append(f" AND2x2_ASAP7_75t_R {name} (.A(spare_r0c0_low),")
                lines.append("    .B(spare_r0c0_low));")
        target = f"eco_chain{used - 1}" if used else "net8"
        lines.append(" TIELOx1_ASAP7_75t_L \\u_meta_enc/_842__9  (.L(net8));")
        lines.append(" AND2x2_ASAP7_75t_R \\u_dst_buf/_1367_  (.A(meta_taken),")
        lines.append(f"    .B({target}),")
        lines.append("    .Y(\\u_dst_buf/_0663_ ));")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    base = folder / "base.v"
    patched = folder / "patched.v"
    base.write_text(netlist(0))
    patched.write_text(netlist(gates))
    return base, patched


def test_both_changes():
    status, output = run(CASES / "base.v", CASES / "patched.v", *CHANGES)
    assert status == 0, output
    assert "uniform_code: 2 spare gates, 0 spare flops (within the limit of 30)" in output
    assert "ptr_err: 4 spare gates, 1 spare flops (within the limit of 30)" in output


def test_thirty_gates_pass(tmp_path):
    status, output = run(*chain_netlists(tmp_path, 30), *CHANGES)
    assert status == 0, output
    assert "uniform_code: 30 spare gates, 0 spare flops (within the limit of 30)" in output


def test_thirty_one_gates_fail(tmp_path):
    status, output = run(*chain_netlists(tmp_path, 31), *CHANGES)
    assert status == 1, output
    assert "uniform_code: 31 spare gates, 0 spare flops (over the limit of 30)" in output


def test_spare_driving_no_change(tmp_path):
    base, patched = chain_netlists(tmp_path, 3)
    status, output = run(base, patched, "--change", "ptr_err", "stat_ptr_err")
    assert status == 1, output
    assert "used spares that drive no change: spare_r0c0_and2x2_0 spare_r0c0_and2x2_1 spare_r0c0_and2x2_2" in output


def test_missing_spare(tmp_path):
    base, patched = chain_netlists(tmp_path, 3)
    patched.write_text(patched.read_text().replace(" AND2x2_ASAP7_75t_R spare_r0c0_and2x2_39 (.A(spare_r0c0_low),\n"
                                                   "    .B(spare_r0c0_low));\n", ""))
    status, output = run(base, patched, *CHANGES)
    assert status == 2, output
    assert "spare spare_r0c0_and2x2_39 is missing from the respin" in output


def test_unparsed_netlist(tmp_path):
    base, patched = chain_netlists(tmp_path, 3)
    patched.write_text(patched.read_text().replace("(.A(spare_r0c0_low),", "(.A(spare_r0c0_low)),", 1))
    status, output = run(base, patched, *CHANGES)
    assert status == 2, output
    assert "unparsed statement" in output
