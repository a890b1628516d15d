import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import timing_classes  # noqa: E402

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "timing_classes.py"


def test_classes():
    classify = timing_classes.classify
    assert classify("u_sequencer.job_valid[0]$_DFFE_PP_/QN", "clockgate$_1154/ENA") == "clock-gate enables"
    assert classify("rd_ready", "clockgate$_3/ENA") == "clock-gate enables"
    assert classify("wr_addr[8]", "u_write_path.pending[0]$_DFF_P_/D") == "ports"
    assert classify("u_writeback.wb_wr_ctx[0]$_DFF_P_/QN", "u_bank_cd_1.u_ram/wdata_in[11]") == "macro inputs"
    assert classify("u_bank_ab_2.u_ram/rdata_out[22]", "u_b_collector.b_columns[3]$_DFFE_PP_/D") == "register-file read"
    assert classify("g_lane[5].u_lane.s1_term_prod[2]$_DFF_P_/QN",
                    "g_lane[5].u_lane.s2_lead_zeros[0]$_DFF_P_/D") == "accumulator loop"
    assert classify("g_lane[5].u_lane.s2_exp[2]$_DFF_P_/QN", "g_lane[5].u_lane.events[1]$_DFF_P_/D") == "accumulator loop"
    assert classify("u_crossbar.g_x[2].b_q[17]$_DFF_P_/QN", "g_lane[2].u_lane.p_sig[31]$_DFF_P_/D") == "P stage"
    assert classify("u_sequencer.cd_select[0]$_DFF_P_/QN", "u_c_collector.c_values[2]$_DFFE_PP_/D") == "crossbar/collectors"
    assert classify("u_write_path.ab_word[0]$_DFF_P_/QN", "u_write_path.wr_ready$_DFF_P_/D") == "control"


def test_table(tmp_path):
    table = tmp_path / "endpoints.tsv"
    table.write_text("# period_ps\t1066.6\n# worst_setup_ps\t-10.0\n"
                     "-10.0\tg_lane[0].u_lane.acc_exp[0]$_DFF_P_/QN\tg_lane[0].u_lane.s1_exp[0]$_DFF_P_/D\n"
                     "5.0\twr_addr[1]\tu_write_path.pending[0]$_DFF_P_/D\n")
    result = subprocess.run([sys.executable, SCRIPT, table], capture_output=True, text=True)
    assert result.returncode == 0
    assert "1 failing endpoints, 2 listed" in result.stdout
    assert "accumulator loop         1 failing" in result.stdout


def test_unreadable_line_fails(tmp_path):
    table = tmp_path / "endpoints.tsv"
    table.write_text("# period_ps\t1066.6\n# worst_setup_ps\t-10.0\n-10.0 two fields only\n")
    result = subprocess.run([sys.executable, SCRIPT, table], capture_output=True, text=True)
    assert result.returncode != 0
    assert "unreadable" in result.stderr


def test_missing_header_fails(tmp_path):
    table = tmp_path / "endpoints.tsv"
    table.write_text("-10.0\ta/QN\tb/D\n")
    result = subprocess.run([sys.executable, SCRIPT, table], capture_output=True, text=True)
    assert result.returncode != 0
    assert "header line" in result.stderr
