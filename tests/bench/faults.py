#!/usr/bin/env python3
"""Write a copy of the RTL with one hand-made fault, for the negative runs of the bench checks."""

import argparse
import pathlib
import shutil
import sys

# name: (file, text in the RTL, replacement); each text must occur exactly once
FAULTS = {
    "resamp_gate_open": (
        "frangipani_drx.sv",
        ".enable      (resamp_clock_en),",
        ".enable      (1'b1),",
    ),
    "test_mode_dropped": (
        "frangipani_drx.sv",
        "assign test_enable = test_mode_i | scan_en_i;",
        "assign test_enable = 1'b0 | scan_en_i;",
    ),
    "scan_en_dropped": (
        "frangipani_drx.sv",
        "assign test_enable = test_mode_i | scan_en_i;",
        "assign test_enable = test_mode_i | 1'b0;",
    ),
    "ch0_read_enable_on": (
        "drx_chmem.sv",
        ".ren       (ren_q[0]),",
        ".ren       (1'b1),",
    ),
    "ch1_read_enable_on": (
        "drx_chmem.sv",
        ".ren       (ren_q[1]),",
        ".ren       (1'b1),",
    ),
    "history_test_enable_off": (
        "drx_sync_corr.sv",
        ".enable      (in_valid),\n        .test_enable (test_enable),",
        ".enable      (in_valid),\n        .test_enable (1'b0),",
    ),
    "bist_gate_no_pipeline": (
        "drx_bist.sv",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
        "assign clock_en = en_q || state != IDLE || refused_q;",
    ),
    "bist_gate_no_data_last": (
        "drx_bist.sv",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open;",
    ),
    "bist_gate_no_request": (
        "drx_bist.sv",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
        "assign clock_en = state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
    ),
    "bist_active_grant_dropped": (
        "drx_bist.sv",
        "assign bist_active = state == GRANT || state == RAISE",
        "assign bist_active = 1'b0 || state == RAISE",
    ),
    "bist_gate_idle_closed": (
        "drx_bist.sv",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
        "assign clock_en = en_q || bank_en_q || bank_open_q || data_open || data_last;",
    ),
    "bist_gate_open": (
        "drx_bist.sv",
        "assign clock_en = en_q || state != IDLE || refused_q || bank_en_q || bank_open_q || data_open || data_last;",
        "assign clock_en = 1'b1;",
    ),
    "bist_test_enable_off": (
        "drx_bist.sv",
        ".test_enable (test_enable),\n        .gclk        (bist_clk)",
        ".test_enable (1'b0),\n        .gclk        (bist_clk)",
    ),
    "pb_data_enable_early": (
        "drx_pbuf.sv",
        ".enable      (bank_read_q[j]),",
        ".enable      (bank_read[j]),",
    ),
    "fd_data_bist_read_missing": (
        "drx_fdmem.sv",
        "port_read[port] = bist_en[port] ? bist_men[port] & bist_ren[port / 2] : men_q[port] & ren_q[port];",
        "port_read[port] = men_q[port] & ren_q[port];",
    ),
    "ch_data_gate_open": (
        "drx_chmem.sv",
        ".enable      (bank_read_q[bank]),",
        ".enable      (1'b1),",
    ),
    "fd_requests_gated": (
        "drx_fdmem.sv",
        "// request register beside the bank\n    always_ff @(posedge clk or negedge rst_n)",
        "// request register beside the bank\n    always_ff @(posedge data_clk[0] or negedge rst_n)",
    ),
    "pb_test_enable_off": (
        "drx_pbuf.sv",
        ".test_enable (test_enable),",
        ".test_enable (1'b0),",
    ),
    "bist_set_test_enable_off": (
        "drx_bist.sv",
        ".test_enable (test_enable),\n            .gclk        (set_clk[set])",
        ".test_enable (1'b0),\n            .gclk        (set_clk[set])",
    ),
    "coarse_test_enable_off": (
        "drx_fft_coarse.sv",
        ".enable      (start || launch || busy),\n        .test_enable (test_enable),",
        ".enable      (start || launch || busy),\n        .test_enable (1'b0),",
    ),
    "coarse_start_dropped": (
        "drx_fft_coarse.sv",
        ".enable      (start || launch || busy),",
        ".enable      (launch || busy),",
    ),
    "cancel_gate_open": (
        "frangipani_drx.sv",
        ".enable      (cancel_clock_en),",
        ".enable      (1'b1),",
    ),
    "cancel_gate_chain_only": (
        "frangipani_drx.sv",
        "assign cancel_clock_en = chain_clock_en && advance && |stage_busy;",
        "assign cancel_clock_en = chain_clock_en;",
    ),
    "cancel_gate_head_only": (
        "frangipani_drx.sv",
        "assign cancel_clock_en = chain_clock_en && advance && |stage_busy;",
        "assign cancel_clock_en = chain_clock_en && advance && stream_valid[0];",
    ),
    "cancel_test_enable_off": (
        "frangipani_drx.sv",
        ".enable      (cancel_clock_en),\n        .test_enable (test_enable),",
        ".enable      (cancel_clock_en),\n        .test_enable (1'b0),",
    ),
    "read_data_free_clock": (
        "drx_regs.sv",
        "always_ff @(posedge read_clk or negedge rst_n) begin",
        "always_ff @(posedge clk or negedge rst_n) begin",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    name, text, replacement = FAULTS[args.fault]
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.rtl, args.out)
    path = args.out / name
    source = path.read_text()
    if source.count(text) != 1:
        sys.exit(f"fault {args.fault}: {text!r} occurs {source.count(text)} times in {path}")
    path.write_text(source.replace(text, replacement))


if __name__ == "__main__":
    main()
