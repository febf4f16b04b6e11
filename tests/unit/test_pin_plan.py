import os

import pytest

import check_constraints

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LPF = os.path.join(ROOT, "constraints", "router.lpf")


def committed_locations():
    locate, _, _ = check_constraints.parse_lpf(LPF)
    return locate


def grouping(locate):
    checks, failures, _ = check_constraints.grouping_errors(locate, check_constraints.database_pads())
    return checks, failures


def test_committed_plan_meets_grouping_rule():
    checks, failures = grouping(committed_locations())
    assert checks == 32
    assert failures == []


def test_receive_pin_far_from_its_clock_fails():
    locate = committed_locations()
    locate["rgmii_rxd[5]"], locate["phy_reset_n[1]"] = locate["phy_reset_n[1]"], locate["rgmii_rxd[5]"]
    _, failures = grouping(locate)
    assert any(message.startswith("rgmii_rxd[5] is") and "limit is 6" in message for message in failures)


def test_transmit_pin_beyond_rgmii_reach_fails():
    locate = committed_locations()
    locate["rgmii_txd[9]"] = "W3"
    _, failures = grouping(locate)
    assert any("rgmii_txd[9]" in message and "limit is 27" in message for message in failures)


def test_clock_off_pclkt_and_pin_in_other_bank_fail():
    locate = committed_locations()
    locate["rgmii_rxc[4]"] = locate["rgmii_rx_ctl[4]"]
    locate["rgmii_tx_ctl[6]"] = "M1"
    _, failures = grouping(locate)
    assert any("rgmii_rxc[4]" in message and "no PCLKT pad" in message for message in failures)
    assert any(message.startswith("rgmii_tx_ctl[6] is in bank 6") for message in failures)


def test_missing_database_fails(monkeypatch):
    monkeypatch.setattr(check_constraints.os.path, "isfile", lambda path: False)
    with pytest.raises(SystemExit) as stop:
        check_constraints.database_pads()
    assert "FAIL" in str(stop.value)


def test_committed_clocks_are_at_their_fastest_legal_rate():
    _, _, frequency = check_constraints.parse_lpf(LPF)
    clocks = check_constraints.clock_ports()
    assert clocks["rgmii_rxc[3]"] == 125.0125 and clocks["clk_25m"] == 25.0025
    assert len(clocks) == 9
    assert check_constraints.clock_errors(frequency, clocks) == []


def test_clock_at_its_nominal_rate_fails():
    _, _, frequency = check_constraints.parse_lpf(LPF)
    frequency["rgmii_rxc[5]"] = 125.0
    frequency["clk_25m"] = 25.0
    errors = check_constraints.clock_errors(frequency, check_constraints.clock_ports())
    assert any(message.startswith("clock rgmii_rxc[5] is constrained to 125.0 MHz") for message in errors)
    assert any(message.startswith("clock clk_25m is constrained to 25.0 MHz") for message in errors)
    assert len(errors) == 2
