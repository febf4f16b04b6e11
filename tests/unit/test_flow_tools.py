import json
import os
import re
import shutil
import struct
import subprocess
import zlib

import pytest

import crossing_report
import placement_picture
import timing_summary

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "flowtools", "unit")
TEST_CLOCKS = os.path.join(CASES, "flowtools_two_clock_clocks.csv")
CDC_CLOCKS = os.path.join(CASES, "flowtools_cdc_clocks.csv")
CDC_LIST = os.path.join(CASES, "flowtools_cdc_crossings.csv")


def case(name):
    return os.path.join(CASES, name)


def summary(capsys, *seeds, extra=()):
    status = timing_summary.main(["--clocks", TEST_CLOCKS, *extra] + [case("flowtools_seed_" + s) for s in seeds])
    return status, capsys.readouterr().out


def crossings(capsys, netlist="flowtools_cdc.json", sdf=None, listing=CDC_LIST, clocks=CDC_CLOCKS, verbose=False):
    args = [case(netlist), "--list", listing, "--clocks", clocks]
    if sdf:
        args += ["--sdf", case(sdf)]
    if verbose:
        args.append("--verbose")
    status = crossing_report.main(args)
    captured = capsys.readouterr()
    return status, captured.out + captured.err


# TIMING SUMMARY
def test_summary_passes_with_committed_and_one_other_seed(capsys):
    status, out = summary(capsys, "good", "other")
    assert status == 0, out
    assert re.search(r"flowtools_seed_good\s+rx \(rx_clk\)\s+125.016\s+168.61\s+\+2.068\s+pass", out)
    assert re.search(r"^flowtools_seed_other\s+none\s+pass$", out, re.M)


def test_summary_fails_without_another_seed(capsys):
    status, out = summary(capsys, "good")
    assert status == 1
    assert "FAIL: no other seed meets every clock" in out


def test_summary_fails_when_the_committed_seed_misses(capsys):
    status, out = summary(capsys, "miss", "good")
    assert status == 1
    assert "committed seed flowtools_seed_miss misses rx_clk: 118.40 MHz against 125.02 MHz" in out


def test_summary_fails_when_the_only_other_seed_misses(capsys):
    status, out = summary(capsys, "good", "miss")
    assert status == 1
    assert "FAIL: no other seed meets every clock" in out


@pytest.mark.parametrize("order", [("no_fmax", "good", "other"), ("good", "other", "no_fmax")])
def test_summary_fails_on_a_missing_report_section(capsys, order):
    status, out = summary(capsys, *order)
    assert status == 1
    assert "flowtools_seed_no_fmax: report.json has no fmax section" in out


def test_summary_fails_on_a_log_without_routing(capsys):
    status, out = summary(capsys, "good", "other", "unrouted")
    assert status == 1
    assert "flowtools_seed_unrouted: nextpnr.log has no completed routing" in out
    assert re.search(r"^flowtools_seed_unrouted\s+not judged\s+FAIL$", out, re.M)


def test_summary_fails_on_a_missing_directory(capsys, tmp_path):
    status = timing_summary.main(["--clocks", TEST_CLOCKS, case("flowtools_seed_good"), str(tmp_path)])
    out = capsys.readouterr().out
    assert status == 1
    assert "report.json missing" in out and "nextpnr.log missing" in out


def test_summary_fails_on_hold_violations_of_the_committed_seed(capsys):
    status, out = summary(capsys, "hold", "good")
    assert status == 1
    assert ("FAIL: flowtools_seed_hold: 2 hold violations, worst -0.620 ns at tx_b_TRELLIS_FF_Q.M "
            "(posedge $glbnet$tx_clk)") in out
    assert re.search(r"^flowtools_seed_hold\s+2 violations, worst -0.620 ns\s+FAIL$", out, re.M)


def test_summary_fails_on_hold_violations_of_another_seed(capsys):
    status, out = summary(capsys, "good", "other", "hold")
    assert status == 1
    assert "FAIL: flowtools_seed_hold: 2 hold violations, worst -0.620 ns" in out


def test_summary_does_not_judge_hold_without_the_path_report(capsys):
    # A log with Fmax lines but no post-route path report says nothing about hold.
    status, out = summary(capsys, "good", "no_path_report")
    assert status == 1
    assert "flowtools_seed_no_path_report: nextpnr.log has no post-route path report, so hold cannot be judged" \
        in out
    assert re.search(r"^flowtools_seed_no_path_report\s+not judged\s+FAIL$", out, re.M)


def test_summary_fails_on_an_unparsed_line_in_the_hold_list(capsys):
    status, out = summary(capsys, "good", "other", "hold_unparsed")
    assert status == 1
    assert "flowtools_seed_hold_unparsed: nextpnr.log line 65 in the path report is not understood" in out
    assert re.search(r"^flowtools_seed_hold_unparsed\s+not judged\s+FAIL$", out, re.M)


def test_summary_fails_on_a_hold_list_shorter_than_its_count(capsys):
    status, out = summary(capsys, "good", "other", "hold_cut")
    assert status == 1
    assert "flowtools_seed_hold_cut: nextpnr.log counts 3 hold violations but lists 2" in out


def test_summary_fails_on_hold_given_as_warnings(capsys):
    status, out = summary(capsys, "good", "other", "hold_warning")
    assert status == 1
    assert "nextpnr.log gives hold violations as warnings, so nextpnr ran with --timing-allow-fail" in out
    assert "flowtools_seed_hold_warning: 2 hold violations" in out


def test_summary_fails_on_a_clock_constrained_off_its_list(capsys):
    status, out = summary(capsys, "good", "wrong_target")
    assert status == 1
    assert "rx_clk constrained at 12.0000 MHz, its fastest legal rate is 125.0125 MHz" in out


def test_summary_fails_on_clocks_constrained_at_their_nominal_rate(capsys):
    status, out = summary(capsys, "nominal", "good")
    assert status == 1
    for net, fastest in (("rx_clk", "125.0125"), ("tx_clk", "125.0125"), ("core_clk", "78.1328"),
                         ("clk_25m", "25.0025")):
        assert f"flowtools_seed_nominal: {net} constrained at" in out
        assert f"its fastest legal rate is {fastest} MHz" in out


def test_summary_writes_markdown(capsys, tmp_path):
    excerpt = tmp_path / "summary.md"
    status, out = summary(capsys, "good", "miss", extra=("--markdown", str(excerpt)))
    assert status == 1
    text = excerpt.read_text()
    assert text.startswith("| seed | clock |")
    assert "| flowtools_seed_miss | rx (rx_clk) | 125.016 | 118.40 | -0.447 | FAIL |" in text
    assert "| flowtools_seed_miss | none | pass |" in text
    assert "- FAIL: no other seed meets every clock" in text


# CROSSING REPORT
def test_crossings_pass_on_the_hand_made_netlist(capsys):
    status, out = crossings(capsys, verbose=True)
    assert status == 0, out
    # Skew is the latest max arrival less the earliest min arrival: 1.195 - 0.729
    assert re.search(r"FIFO write pointer\s+a -> b\s+gray\s+3\s+0.466 sk\s+7.999\s+pass", out)
    assert re.search(r"held word\s+a -> b\s+held\s+1\s+1.975\s+25.597\s+pass", out)
    assert "register       held_data (a) -> captured.DI (b)  1.679 to 1.975 ns  logic 1" in out
    assert "7 crossing paths, 0 unlisted, 0 of 4 list rows failing" in out
    # clock to Q 0.329 + 0.300 routed - 0.232 hold
    assert "speed grade 8" in out
    assert re.search(r"out of a synchronizer flop\s+1\s+0\s+0.397\s+0.300\s+pass\s+reset_a_TRELLIS_FF_Q.M \(a\)", out)
    assert re.search(r"input DDR to fabric\s+0\s+0\s+none", out)


def doctored(tmp_path, name, old, new):
    text = open(case(name)).read()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return str(path)


def test_crossings_fail_on_gray_skew_over_the_bound(capsys):
    status, out = crossings(capsys, sdf="flowtools_cdc_skew.sdf")
    assert status == 1
    assert "fifo.gen_pointer_sync[{bit}].u_write_gray_sync.stages[0]: skew 8.666 ns, bound 7.999 ns" in out


def test_crossings_fail_on_held_data_slower_than_its_hold(capsys):
    status, out = crossings(capsys, sdf="flowtools_cdc_held_slow.sdf")
    assert status == 1
    assert "held_data (a) -> captured.DI (b) takes 28.575 ns, bound 25.597 ns" in out


def test_crossings_fail_on_an_unlisted_crossing(capsys):
    status, out = crossings(capsys, listing=case("flowtools_cdc_unlisted_crossings.csv"))
    assert status == 1
    assert "FAIL: unlisted crossing into a sync_bit: flag (a) -> u_flag_sync.stages[0].M (b)" in out


def test_crossings_fail_on_a_listed_crossing_not_found(capsys):
    status, out = crossings(capsys, listing=case("flowtools_cdc_missing_crossings.csv"))
    assert status == 1
    assert "line 6 (status word): listed but not found in the routed netlist" in out


def test_crossings_fail_on_logic_before_a_synchronizer(capsys):
    status, out = crossings(capsys, netlist="flowtools_cdc_logic.json", sdf="flowtools_cdc_logic.sdf")
    assert status == 1
    assert "u_flag_sync.stages_TRELLIS_FF_Q.M samples 2 registers of another clock" in out
    assert "flag (a) -> u_flag_sync.stages[0].M (b) passes 1 logic cells before the synchronizer" in out


def test_crossings_fail_on_a_wrong_count(capsys, tmp_path):
    listing = tmp_path / "list.csv"
    listing.write_text(open(CDC_LIST).read().replace("reset_sync_a.*,2,", "reset_sync_a.*,3,"))
    status, out = crossings(capsys, listing=str(listing))
    assert status == 1
    assert "line 5 (reset request): 2 destinations found, 3 listed" in out


def test_crossings_fail_on_a_wrong_synchronizer(capsys, tmp_path):
    listing = tmp_path / "list.csv"
    listing.write_text(open(CDC_LIST).read().replace("flag,a,b,sync_bit,flag*,u_flag_sync.stages*,1,,,",
                                                     "flag,a,b,held,flag*,u_flag_sync.stages*,1,,2,"))
    status, out = crossings(capsys, listing=str(listing))
    assert status == 1
    assert "flag (a) -> u_flag_sync.stages[0].M (b) ends on a sync_bit, listed as held" in out


def test_crossings_fail_on_a_slow_synchronizer_input(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf", "u_flag_sync.stages_TRELLIS_FF_Q/M (900:950:1000) (900:950:1000)",
                   "u_flag_sync.stages_TRELLIS_FF_Q/M (900:950:12500) (900:950:12500)")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 1
    assert "line 3 (flag): flag (a) -> u_flag_sync.stages[0].M (b) takes 12.895 ns, bound 12.799 ns" in out


def test_crossings_fail_on_a_slow_reset_release(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf",
                   "reset_a_TRELLIS_FF_Q/LSR (800:850:900) (800:850:900)",
                   "reset_a_TRELLIS_FF_Q/LSR (800:850:7500) (800:850:7500)")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 1
    assert re.search(r"FAIL: line 5 \(reset request\): \S+ \(b\) -> \S+\.LSR \(a\) takes 7\.\d{3} ns, "
                     r"bound 7\.712 ns", out)


def test_crossings_fail_on_a_hold_margin_under_the_clock_skew(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf", "reset_a_TRELLIS_FF_Q/M (300:320:340) (300:320:340)",
                   "reset_a_TRELLIS_FF_Q/M (100:120:140) (100:120:140)")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 1
    assert ("FAIL: hold margin 0.197 ns into reset_a_TRELLIS_FF_Q.M (a, out of a synchronizer flop) "
            "does not cover the clock skew of 0.300 ns on speed grade 8") in out


def test_crossings_fail_on_a_hold_margin_of_any_other_path_under_the_clock_skew(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf", "captured_TRELLIS_FF_Q_DI_LUT4_Z/B (100:150:200) (100:150:200)",
                   "captured_TRELLIS_FF_Q_DI_LUT4_Z/B (0:50:100) (0:50:100)")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 1, out
    assert re.search(r"any other\s+1\s+1\s+0.247\s+0.300\s+FAIL\s+captured_TRELLIS_FF_Q.DI \(b\)", out)
    assert ("FAIL: hold margin 0.247 ns into captured_TRELLIS_FF_Q.DI (b, any other) "
            "does not cover the clock skew of 0.300 ns on speed grade 8") in out


def graded(tmp_path, speed, clocks_text):
    netlist = doctored(tmp_path, "flowtools_cdc.json", '"arch.speed": "8"', f'"arch.speed": "{speed}"')
    clocks = tmp_path / "clocks.csv"
    clocks.write_text(clocks_text)
    return netlist, str(clocks)


def test_crossings_take_the_skew_of_the_grade_of_the_route(capsys, tmp_path):
    # 0.397 ns out of the synchronizer flop clears 0.300 on grade 8, not 0.400 on grade 7
    text = ("clock,net,frequency_mhz,ppm,skew_grade8_ns,skew_grade7_ns\n"
            "a,clk_a,125,100,0.3,0.4\nb,clk_b,78.125,100,0.3,0.4\n")
    netlist, clocks = graded(tmp_path, 7, text)
    status = crossing_report.main([netlist, "--sdf", case("flowtools_cdc.sdf"), "--list", CDC_LIST,
                                   "--clocks", clocks])
    out = capsys.readouterr().out
    assert status == 1, out
    assert "speed grade 7" in out
    assert ("FAIL: hold margin 0.397 ns into reset_a_TRELLIS_FF_Q.M (a, out of a synchronizer flop) "
            "does not cover the clock skew of 0.400 ns on speed grade 7") in out
    status, out = crossings(capsys, clocks=clocks)
    assert status == 0, out


def test_crossings_refuse_a_grade_without_its_skew(capsys, tmp_path):
    netlist, clocks = graded(tmp_path, 7, open(CDC_CLOCKS).read())
    status = crossing_report.main([netlist, "--sdf", case("flowtools_cdc.sdf"), "--list", CDC_LIST,
                                   "--clocks", clocks])
    captured = capsys.readouterr()
    assert status == 2
    assert "gives no skew for a on speed grade 7 (column skew_grade7_ns)" in captured.err


def test_crossings_refuse_a_netlist_without_a_speed_grade(capsys, tmp_path):
    netlist = doctored(tmp_path, "flowtools_cdc.json", '"arch.speed": "8",', "")
    status = crossing_report.main([netlist, "--sdf", case("flowtools_cdc.sdf"), "--list", CDC_LIST,
                                   "--clocks", CDC_CLOCKS])
    captured = capsys.readouterr()
    assert status == 2
    assert "the netlist names no speed grade (arch.speed)" in captured.err


def test_crossings_refuse_a_missing_netlist(capsys):
    status, out = crossings(capsys, netlist="flowtools_cdc_none.json", sdf="flowtools_cdc.sdf")
    assert status == 2
    assert "routed netlist not found" in out


def test_crossings_refuse_a_missing_list(capsys):
    status, out = crossings(capsys, listing=case("flowtools_cdc_none.csv"))
    assert status == 2
    assert "flowtools_cdc_none.csv: file not found" in out


def test_crossings_refuse_a_missing_clock_list(capsys):
    status, out = crossings(capsys, clocks=case("flowtools_cdc_none_clocks.csv"))
    assert status == 2
    assert "flowtools_cdc_none_clocks.csv: file not found" in out


def test_crossings_refuse_a_clock_list_without_skew(capsys, tmp_path):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text("clock,net,frequency_mhz,ppm\na,clk_a,125,100\nb,clk_b,78.125,100\n")
    status, out = crossings(capsys, clocks=str(clocks))
    assert status == 2
    assert "missing columns skew_grade<N>_ns" in out


def test_crossings_refuse_a_list_row_with_a_field_missing(capsys, tmp_path):
    listing = tmp_path / "list.csv"
    listing.write_text(open(CDC_LIST).read().replace("flag,a,b,sync_bit,flag*,u_flag_sync.stages*,1,,,",
                                                     "flag,a,b,sync_bit,flag*,u_flag_sync.stages*,1,,"))
    status, out = crossings(capsys, listing=str(listing))
    assert status == 2
    assert "list.csv:3: wrong number of fields" in out


def test_crossings_refuse_a_netlist_that_is_not_json(capsys, tmp_path):
    netlist = tmp_path / "routed.json"
    netlist.write_text(open(case("flowtools_cdc.json")).read()[:-40])
    status, out = crossings(capsys, netlist=str(netlist), sdf=case("flowtools_cdc.sdf"))
    assert status == 2
    assert "routed.json: not JSON" in out


def test_crossings_refuse_a_placed_netlist(capsys, tmp_path):
    netlist = doctored(tmp_path, "flowtools_cdc.json", '"route": "00000000000000000000000000000001"',
                       '"route": "00000000000000000000000000000000"')
    status, out = crossings(capsys, netlist=netlist, sdf=case("flowtools_cdc.sdf"))
    assert status == 2
    assert "the netlist is not routed, so it has no routed delays" in out


def test_crossings_refuse_an_sdf_of_another_run(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf", "(INSTANCE captured_TRELLIS_FF_Q_DI_LUT4_Z)",
                   "(INSTANCE captured_TRELLIS_FF_Q_DI_LUT4_Z_1)")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 2
    assert "the SDF names 1 cells that the netlist lacks (captured_TRELLIS_FF_Q_DI_LUT4_Z_1)" in out


def test_crossings_refuse_a_crossing_without_a_routed_delay(capsys, tmp_path):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf",
                   "        (INTERCONNECT flag_TRELLIS_FF_Q/Q u_flag_sync.stages_TRELLIS_FF_Q/M (900:950:1000) "
                   "(900:950:1000))\n", "")
    status, out = crossings(capsys, sdf=sdf)
    assert status == 2
    assert "no routed delay for flag_TRELLIS_FF_Q.Q -> u_flag_sync.stages_TRELLIS_FF_Q.M" in out


@pytest.mark.parametrize("old, new, message", [
    ("(SETUPHOLD (posedge LSR)", "(RECOVERY (posedge LSR)", "unparsed SDF line '(RECOVERY (posedge LSR)"),
    ("u_flag_sync.stages_TRELLIS_FF_Q/M (900:950:1000)", "u_flag_sync.stages_TRELLIS_FF_Q/M (900:950:1000",
     "unparsed INTERCONNECT"),
    ("(TIMESCALE 1ps)", "(TIMESCALE 1 fs)", "unparsed TIMESCALE"),
])
def test_crossings_refuse_an_unparsed_sdf_record(capsys, tmp_path, old, new, message):
    sdf = doctored(tmp_path, "flowtools_cdc.sdf", old, new)
    status, out = crossings(capsys, sdf=sdf)
    assert status == 2
    assert message in out


def test_crossings_refuse_a_missing_sdf(capsys):
    status, out = crossings(capsys, sdf="flowtools_cdc_none.sdf")
    assert status == 2
    assert "SDF file not found" in out


def test_crossings_refuse_a_clock_off_the_list(capsys, tmp_path):
    clocks = tmp_path / "clocks.csv"
    clocks.write_text("clock,net,frequency_mhz,ppm,skew_grade8_ns\na,clk_a,125,100,0.3\n")
    listing = tmp_path / "list.csv"
    listing.write_text("signal,from,to,synchronizer,source,destination,count,width,hold_cycles,lead_cycles\n"
                       "flag,a,a,sync_bit,flag*,u_flag_sync.stages*,1,,,\n")
    status, out = crossings(capsys, listing=str(listing), clocks=str(clocks))
    assert status == 2
    assert "clock nets not in the clock list: clk_b" in out


def test_crossings_refuse_an_unknown_synchronizer(capsys, tmp_path):
    listing = tmp_path / "list.csv"
    listing.write_text(open(CDC_LIST).read().replace("flag,a,b,sync_bit", "flag,a,b,double_flop"))
    status, out = crossings(capsys, listing=str(listing))
    assert status == 2
    assert "synchronizer 'double_flop' is not one of" in out


# PLACEMENT PICTURE
def read_png(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    position, idat = 8, b""
    width = height = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        crc = struct.unpack(">I", data[position + 8 + length:position + 12 + length])[0]
        assert crc == zlib.crc32(kind + body) & 0xFFFFFFFF
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            assert (depth, colour) == (8, 2)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    raw = zlib.decompress(idat)
    stride = width * 3 + 1
    assert len(raw) == stride * height
    return width, height, lambda x, y: tuple(raw[y * stride + 1 + x * 3:y * stride + 4 + x * 3])


def test_picture_colours_each_unit(capsys, tmp_path):
    output = tmp_path / "placement.png"
    assert placement_picture.main([case("flowtools_units.json"), str(output)]) == 0
    width, height, pixel = read_png(str(output))
    assert 560 <= width <= 660
    colour = {label: rgb for label, _, rgb in placement_picture.UNITS}
    margin, scale = 8, placement_picture.SCALE
    assert pixel(margin + 20 * scale + 0, margin + 20 * scale + 2) == colour["chunk_store"]   # SLICEA.FF0
    assert pixel(margin + 21 * scale + 1, margin + 20 * scale + 1) == colour["writers"]       # SLICEB.K1
    assert pixel(margin + 22 * scale + 2, margin + 20 * scale + 3) == colour["host"]          # SLICEC.FF1
    assert pixel(margin + 23 * scale + 3, margin + 20 * scale + 0) == colour["free list"]     # by its nets
    assert pixel(margin + 24 * scale + 0, margin + 20 * scale + 2) == placement_picture.OTHER[1]
    assert pixel(margin + 30 * scale + 1, margin + 30 * scale + 1) == colour["MACs"]          # block RAM
    assert pixel(margin + 30 * scale - 3, margin + 30 * scale + 1) == (0, 0, 0)               # its outline
    assert pixel(margin + 0, margin + 10 * scale) == (0, 0, 0)                                # pin
    out = capsys.readouterr().out
    assert re.search(r"MACs\s+0\s+1", out)


def test_picture_refuses_an_unplaced_cell(capsys, tmp_path):
    status = placement_picture.main([case("flowtools_units_unplaced.json"), str(tmp_path / "x.png")])
    assert status == 2
    assert "misc_TRELLIS_FF_Q has no placed BEL" in capsys.readouterr().err
    assert not (tmp_path / "x.png").exists()


# END TO END ON THE TWO-CLOCK TEST BLOCK
TEST_BLOCK_FILES = [
    "flow/ecp5_blackboxes.sv", "rtl/common/router_pkg.sv", "rtl/mac/mac_pkg.sv", "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv", "rtl/common/toggle_handshake.sv", "rtl/common/ram_dual_clock.sv",
    "rtl/common/async_fifo.sv", "rtl/mac/rgmii_rx_mac.sv", "rtl/mac/rgmii_tx_mac.sv", "rtl/mac/port_control.sv",
    "rtl/mac/tx_event_receiver.sv", "rtl/host/spi_slave.sv", "rtl/host/mdio_master.sv", "rtl/host/host_bus.sv",
    "rtl/top/clock_reset.sv", "tests/cases/flowtools_two_clock.sv",
]
SEEDS = (1, 2)


@pytest.fixture(scope="session")
def routed_block():
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    shutil.rmtree(BUILD, ignore_errors=True)
    os.makedirs(BUILD)
    netlist = os.path.join(BUILD, "two_clock.json")
    script = (f"read_slang -D SYNTHESIS {' '.join(TEST_BLOCK_FILES)} --top flowtools_two_clock; "
              f"synth_ecp5 -top flowtools_two_clock -nowidelut -json {netlist}")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(BUILD, "yosys.log"), "-p", script], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        pytest.fail("yosys failed on the test block:\n" + result.stdout + result.stderr)

    # Seeds are routed in turn, to keep to one nextpnr at a time.
    # A missed clock makes nextpnr exit with 1 after writing every output, and
    # the timing summary is the test that judges it.
    runs = []
    for seed in SEEDS:
        directory = os.path.join(BUILD, f"seed{seed}")
        os.makedirs(directory)
        command = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", netlist,
                   "--lpf", case("flowtools_two_clock.lpf"), "--seed", str(seed), "--placer", "static",
                   "--report", os.path.join(directory, "report.json"), "--detailed-timing-report",
                   "--write", os.path.join(directory, "routed.json"), "--sdf", os.path.join(directory, "routed.sdf"),
                   "--log", os.path.join(directory, "nextpnr.log")]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=1200)
        outputs = ("report.json", "routed.json", "routed.sdf", "nextpnr.log")
        if result.returncode not in (0, 1) or not all(os.path.isfile(os.path.join(directory, name))
                                                     for name in outputs):
            pytest.fail(f"nextpnr failed in {directory} with status {result.returncode}:\n{result.stderr}")
        runs.append((directory, result))
    return [directory for directory, _ in runs]


def test_end_to_end_timing_summary(routed_block, capsys):
    status = timing_summary.main(["--clocks", TEST_CLOCKS] + routed_block)
    out = capsys.readouterr().out
    assert status == 0, out
    assert len(re.findall(r"^seed\d\s+\S+ \(\S+\)\s+[\d.]+\s+[\d.]+\s+\+[\d.]+\s+pass", out, re.M)) == 8, out
    assert len(re.findall(r"^seed\d\s+none\s+pass$", out, re.M)) == 2, out


def test_end_to_end_crossings(routed_block, capsys):
    routed = os.path.join(routed_block[0], "routed.json")
    status = crossing_report.main([routed, "--list", case("flowtools_two_clock_crossings.csv"),
                                   "--clocks", TEST_CLOCKS])
    out = capsys.readouterr().out
    assert status == 0, out
    assert "0 unlisted, 0 of 27 list rows failing" in out


def test_end_to_end_arrivals_agree_with_nextpnr(routed_block):
    # The latest arrival of every register-to-register crossing must equal the
    # one in nextpnr's own detailed net timing, which the tool does not read.
    directory = routed_block[0]
    clocks, by_net = crossing_report.read_clocks(TEST_CLOCKS)
    delays = crossing_report.Delays(os.path.join(directory, "routed.sdf"))
    netlist = crossing_report.Netlist(os.path.join(directory, "routed.json"), delays, by_net)
    found = [crossing for crossing in crossing_report.find_crossings(netlist)
             if crossing["max"] is not None and crossing["logic"] == 0]
    with open(os.path.join(directory, "report.json")) as handle:
        report = json.load(handle)
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            arrivals.setdefault((endpoint["cell"], endpoint["port"]), []).append(endpoint["delay"][1])
    assert len(found) > 100
    for crossing in found:
        assert any(abs(value - crossing["max"]) < 0.0015 for value in arrivals[crossing["sink"]]), crossing


def test_end_to_end_doctored_skew_fails(routed_block, capsys, tmp_path):
    directory = routed_block[0]
    sdf = open(os.path.join(directory, "routed.sdf")).read()
    pin = r"rx_fifo.gen_pointer_sync\[3\].u_write_gray_sync.stages_TRELLIS_FF_Q/M"
    line = re.search(r"\(INTERCONNECT \S+ " + re.escape(pin) + r" \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)", sdf)
    assert line, "no routed delay for bit 3 of the write pointer"
    slow = re.sub(r"\d+", lambda number: str(int(number.group()) + 10000), line.group()[line.group().index(" ("):])
    doctored = tmp_path / "routed.sdf"
    doctored.write_text(sdf.replace(line.group(), line.group()[:line.group().index(" (")] + slow))
    status = crossing_report.main([os.path.join(directory, "routed.json"), "--sdf", str(doctored),
                                   "--list", case("flowtools_two_clock_crossings.csv"), "--clocks", TEST_CLOCKS])
    out = capsys.readouterr().out
    assert status == 1
    assert re.search(r"FAIL: line 2 \(RX FIFO write pointer\): rx_fifo.gen_pointer_sync\[\{bit\}\]"
                     r".u_write_gray_sync.stages\[0\]: skew 1\d.\d{3} ns, bound 7.999 ns", out)


def test_end_to_end_picture(routed_block, capsys):
    output = os.path.join(routed_block[0], "placement.png")
    assert placement_picture.main([os.path.join(routed_block[0], "routed.json"), output]) == 0
    width, height, _ = read_png(output)
    assert width > 500
    out = capsys.readouterr().out
    assert re.search(r"MACs\s+\d{3,}\s+2", out)
    assert "speed grade 8" in out
