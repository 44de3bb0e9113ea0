#!/usr/bin/env python3
# ============================================================================
# bench_faults.py   Broken copies of the RTL that the bench's checks must catch
# ============================================================================
#
# Each entry below changes one line of a copy of the RTL, in the way that a
# real reset, crossing, idle-gate or merger fault would, and names the bench
# run and the check that it is held to: the check that showed the fault when
# the entry was written. A run may add testbench files of its own to the
# locked bench, such as a module bound into it. The check passes only where
# every broken copy ends in BENCH FAIL with an error line of that check among
# the errors shown, and every bench run used passes on the intact RTL in the
# same simulator. It then lists which of the reset trials', gate timing and
# comb timing checks some broken copy has shown failing. A check that none
# shows must stand in UNSHOWN with the reason, and one that stands there
# must stay unshown.
#
#   bench_faults.py names               broken copies and intact runs
#   bench_faults.py prepare NAME DIR    copy of the RTL, file list, plusargs
#   bench_faults.py judge DIR [--only NAME ...]
#
# The simulation itself is run by checks/checks.mk, from zeros in every
# register, so that a reset left out shows at the resets of the run. An
# entry whose text is not found exactly once, a run that did not end, or a
# log without its verdict fails the check.

import argparse
import collections
import glob
import os
import re
import shutil
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


# A bench run: its plusargs, and the files that it adds to the locked bench
class Run(collections.namedtuple("Run", "plusargs files")):
    def __str__(self):
        return " ".join([self.plusargs] + [f"with {path}" for path in self.files])


# The reset trials run ring_clk at its specified 10 ns, since the crossing
# into ring_clk sets the minimum reset. gate_timing keeps 1 ns because it
# places each STATUS read by core edges and refuses any other ring period,
# and its core resets meet no ring access in flight.
RESET_RULES = Run("+test=reset_rules +seed=5", ())
GATE_TIMING = Run("+test=idle,gate_timing,test_mode_entry +ring_period_ps=1000", ())
RULES_ALONE = Run("+test=reset_rules_alone +seed=5", ())
COMB_TIMING = Run("+test=blobs +ring_period_ps=1000", ("tb/comb_timing.sv",))

# name: (file, text as in the RTL, text in the broken copy, bench run,
#        error lines of the checks that it is held to, each of which must be
#        among the errors shown, the check in words)
FAULTS = {
    "ring_status_bit": (
        "ring_node.sv",
        "packet_data <= {23'd0, crossing_rst, discard_count};",
        "packet_data <= {23'd0, 1'b0, discard_count};",
        RESET_RULES,
        (r"RING_STATUS read with the core half in reset got",),
        "RING_STATUS read while the core half is in reset"),
    # The sweep's core trials, whose accesses this copy answers ok with no
    # data, fill the errors shown first, so it runs without the sweep.
    "ring_error_branch_alone": (
        "ring_node.sv",
        "answer_error <= 1'b1;\n            access_state <= ACCESS_READY;\n          end else begin",
        "answer_error <= 1'b0;\n            access_state <= ACCESS_READY;\n          end else begin",
        RULES_ALONE,
        (r"ID read with the core half in reset got ok, not an error",),
        "access refused while the core half is in reset (error branch)"),
    "ring_framed_reset": (
        "ring_node.sv",
        "in_framed <= 1'b0;",
        "in_framed <= 1'b1;",
        RESET_RULES,
        (r"a ring packet ended after [0-9]+ bytes with no ring reset",),
        "ring monitor: no packet cut short without a ring reset"),
    "ring_ack_kept": (
        "reg_bank.sv",
        "if (crossing_rst) begin\n      acknowledge_toggle <= 1'b0;",
        "if (rst) begin\n      acknowledge_toggle <= 1'b0;",
        RESET_RULES,
        (r"is read, neither the old [0-9a-f]+ nor the new",),
        "write hit by a ring reset made at most once"),
    "probe_reset_value": (
        "reg_bank.sv",
        "cfg_k            <= 4'd1;",
        "cfg_k            <= 4'd0;",
        RESET_RULES,
        (r"reads [0-9a-f]+ in the first ring cycle after the release, expected",
         r"reads [0-9a-f]+ after the release, expected"),
        "register read in the first ring cycle after a core reset, and once the ring answers"),
    "sync_one_stage": (
        "reset_synchronizer.sv",
        "assign released_n = test_mode ? reset_n : stage2;",
        "assign released_n = test_mode ? reset_n : stage1;",
        RESET_RULES,
        (r"after [0-9]+ px_clk edges from the release, not low",),
        "camN_ready held low for the synchronizer's cycles after a release"),
    "cam_write_gray_kept": (
        "cam_fifo.sv",
        "write_gray    <= 6'd0;",
        "",
        RESET_RULES,
        (r"the first [0-9]+ beats into an empty FIFO waited [0-9]+ px_clk cycles",),
        "first beats of a line into an empty camera FIFO at full rate"),
    "cam_read_gray_kept": (
        "cam_fifo.sv",
        "read_gray    <= 6'd0;",
        "",
        RESET_RULES,
        (r"the first [0-9]+ beats into an empty FIFO waited [0-9]+ px_clk cycles",),
        "first beats of a line into an empty camera FIFO at full rate"),
    "desc_read_pointer_kept": (
        "desc_out.sv",
        "read_pointer_gray <= '0;",
        "",
        RESET_RULES,
        (r"fab reset [0-9]+ core cycles after a descriptor FIFO read: only [0-9]+ descriptors were queued",),
        "reset sweep: descriptors queued after a fab reset"),
    "desc_packet_open_kept": (
        "desc_out.sv",
        "packet_open        <= 1'b0;",
        "",
        RESET_RULES,
        (r"beats came out after the release, none was queued",),
        "no beat on the port after a fab reset with nothing queued"),
    "desc_discard_count": (
        "desc_out.sv",
        "fab_discards_count <= core_level;",
        "fab_discards_count <= core_level + 4'd1;",
        RESET_RULES,
        (r"FAB_DISCARDS rose by [0-9]+, but [0-9]+ queued descriptors were lost",),
        "FAB_DISCARDS after a fab reset"),
    "ring_height_kept": (
        "reg_bank.sv",
        "      cfg_height_limit <= 16'd0;\n",
        "",
        RESET_RULES,
        (r"is read after the release, not the reset value 0",),
        "HEIGHT_LIMIT cleared by the core reset in the ring trials"),
    "ring_held_byte_kept": (
        "ring_node.sv",
        "      held_valid     <= 1'b0;\n      held_data      <= 8'd0;",
        "      held_data      <= 8'd0;",
        RESET_RULES,
        (r"part of a packet left the node after the release",
         r"a ring packet ended after 1 bytes with no ring reset"),
        "ring reset under a request that the ring keeps sending: nothing of it leaves the node"),
    "cam3_fifo_reset_open": (
        "alnasl_dse.sv",
        ".fifo_rst     (px_core_rst),\n    .cam_data     (cam3_data),",
        ".fifo_rst     (1'b0),\n    .cam_data     (cam3_data),",
        RESET_RULES,
        (r"cam[0-3]_ready is high while px_rst_n or core_rst_n is asserted",),
        "camN_ready low while a camera or core reset is asserted"),
    "cam_line_kept": (
        "cam_rx.sv",
        "if (rst || fifo_rst) begin\n      in_line    <= 1'b0;",
        "if (rst) begin\n      in_line    <= 1'b0;",
        RESET_RULES,
        (r"the first [0-9]+ beats into an empty FIFO waited [0-9]+ px_clk cycles",),
        "first beats of a line into an empty camera FIFO at full rate"),
    "desc_tvalid_kept": (
        "desc_out.sv",
        "      desc_tvalid <= 1'b0;\n      desc_tlast  <= 1'b0;",
        "      desc_tlast  <= 1'b0;",
        RESET_RULES,
        (r"desc_tvalid is high while fab_rst_n is asserted",),
        "desc_tvalid low while the fab reset is asserted"),
    "desc_abort_count_plus_one": (
        "desc_out.sv",
        "assign abort_sum   = {1'b0, abort_count} + {5'd0, fab_level};",
        "assign abort_sum   = {1'b0, abort_count} + {5'd0, fab_level} + 9'd1;",
        RESET_RULES,
        (r"the abort beat counts [0-9]+ discarded descriptors",),
        "descriptor trials: discard count of the abort beat"),
    "desc_open_no_abort": (
        "desc_out.sv",
        "abort_pending <= abort_pending || packet_open || (fab_level != 4'd0);",
        "abort_pending <= abort_pending || (fab_level != 4'd0);",
        RESET_RULES,
        (r"packet taken with desc_tready high: no beat followed the reset, not one abort beat",),
        "core reset in a streamed packet: one abort beat after an open packet with nothing queued"),
    "desc_load_late": (
        "desc_out.sv",
        "assign load = desc_tready || !desc_tvalid;",
        "assign load = (desc_tready && !core_reset_delayed) || !desc_tvalid;",
        RESET_RULES,
        (r"beats followed the beat on the port, not one abort beat",
         r"beats followed the closed packet with nothing queued"),
        "descriptor trials: what follows the beat on the port after a core reset"),
    # With ring_clk at 10 ns the first px reset of the camera trials leaves
    # this FIFO looking full, and camera 0 stalls the run before a line end
    # is counted.
    "cam_write_gray_kept_alone": (
        "cam_fifo.sv",
        "write_gray    <= 6'd0;",
        "",
        RULES_ALONE,
        (r"line ends with a framing error, expected|the cameras are out of step after the first line"
         r"|cam0_ready stayed low for [0-9]+ px_clk cycles",),
        "camera trials without the sweep: line ends, cameras in step, or camera 0 stalled"),
    "cam_read_gray_kept_alone": (
        "cam_fifo.sv",
        "read_gray    <= 6'd0;",
        "",
        RULES_ALONE,
        (r"line ends with a framing error, expected|the cameras are out of step after the first line",),
        "camera trials without the sweep: line ends and cameras in step"),
    "cam_line_kept_alone": (
        "cam_rx.sv",
        "if (rst || fifo_rst) begin\n      in_line    <= 1'b0;",
        "if (rst) begin\n      in_line    <= 1'b0;",
        RULES_ALONE,
        (r"line ends with a framing error, expected|the cameras are out of step after the first line",),
        "camera trials without the sweep: line ends and cameras in step"),
    "idle_hold_early": (
        "idle_hold.sv",
        "end else if (idle_count == 4'd15) begin",
        "end else if (idle_count == 4'd13) begin",
        GATE_TIMING,
        (r"in cycle 1[67] after .*: STATUS [0-9a-f]+ shows gates [01]+ open, expected",),
        "STATUS in the cycle in which an idle gate closes"),
    "parent_buffer_never_hit": (
        "parent_write_buffer.sv",
        "assign full      = &valid;",
        "assign full      = ~&valid;",
        COMB_TIMING,
        (r"comb timing: the packet of the comb line came [0-9]+ core cycles after the last line start, over",),
        "comb line packet time against the write buffer's saving"),

    # The sweep's camera trials wait six px_clk cycles for camN_ready and
    # catch this copy first, so it runs without the sweep.
    "cam_ready_late_alone": (
        "cam_rx.sv",
        "cam_ready <= ready_next;",
        "cam_ready <= ready_next && room;",
        RULES_ALONE,
        (r"after 5 px_clk edges from the release, not high",),
        "camN_ready high at the fifth px_clk edge after a release"),
    "ring_ack_at_execute_alone": (
        "reg_bank.sv",
        "end else if (access_state == ACCESS_ANSWER && !aborted) begin",
        "end else if (access_state == ACCESS_EXECUTE && !aborted) begin",
        RULES_ALONE,
        (r"the write after the release was acknowledged, but [0-9a-f]+ is read",
         r"changed to [0-9a-f]+ with no access"),
        "ring write trials: acknowledged final write and value kept"),
    "desc_abort_without_last_alone": (
        "desc_out.sv",
        "next_beat = {1'b1, 8'd0, abort_count, 5'd0, 1'b1, 106'd0};",
        "next_beat = {1'b0, 8'd0, abort_count, 5'd0, 1'b1, 106'd0};",
        RULES_ALONE,
        (r"and the last is no abort beat with desc_tlast",),
        "core reset in a streamed packet: the last beat is the abort beat with desc_tlast"),
    "ring_request_toggle_kept_alone": (
        "ring_node.sv",
        "if (crossing_rst) begin\n      request_toggle <= 1'b0;",
        "if (rst) begin\n      request_toggle <= 1'b0;",
        RULES_ALONE,
        (r"reads [0-9a-f]+ in the first ring cycle after the release, expected",),
        "core half repeats no request after a core reset alone: register read in the first ring cycle"),
    "desc_level_gray_alone": (
        "desc_out.sv",
        "assign fab_level       = binary_from_gray(write_pointer_gray_synced) - read_pointer;",
        "assign fab_level       = write_pointer_gray_synced - read_pointer;",
        RULES_ALONE,
        (r"discarded descriptors, more than the queue holds",),
        "core reset in a streamed packet: abort count within the queue"),
}

# Broken copies that no run of the bench catches yet. Each stays in as a
# listed miss: its run must still pass, and the check fails once it is
# caught, so that this list is kept true.
LISTED_MISSES = {
    "ring_ack_at_execute_alone":
        "the early acknowledgement shows only where the node takes the answer of a table read before "
        "the table data is in the response register; the node takes it at the third ring_clk edge "
        "after the acknowledge toggle, 20 to 30 ns with ring_clk at 10 ns, and a table read with the "
        "pipeline stopped returns its data within a few core cycles, so the trials at 10 ns cannot "
        "reach the case; with ring_clk at 1 ns they read stale data and caught it",
}

# A change without effect, for the check's own failing case: its run must
# pass, so the check reports it as not caught.
NO_EFFECT = {
    "no_effect": (
        "idle_hold.sv",
        "end else if (idle_count == 4'd15) begin",
        "end else if (idle_count == 4'd15) begin  // unchanged",
        GATE_TIMING,
        (r"STATUS [0-9a-f]+ shows gates",),
        "a change without effect, which no check can catch"),
}

# The error lines of the reset trials, the gate timing and the comb timing
# checks, for the table of which of them a broken copy has shown failing. A
# check that no copy shows is listed, not failed.
BENCH_CHECKS = (
    ("first access after a release: outcome", r"the access in the first ring cycle after the release got"),
    ("first access after a release: read-back", r"reads [0-9a-f]+ in the first ring cycle after the release, expected"),
    ("first access after a release: no stray packet", r"part of a packet left the node after the release"),
    ("ring reset under a request kept sending: packets out", r"packets left the node, not only the answer"),
    ("RING_STATUS with the core half in reset", r"RING_STATUS read with the core half in reset got"),
    ("access refused with the core half in reset", r"ID read with the core half in reset got"),
    ("camN_ready low after a release", r"px_clk edges from the release, not low"),
    ("camN_ready high after a release", r"px_clk edges from the release, not high"),
    ("desc_tvalid low after a fab release", r"desc_tvalid is [01x] in the first fab_clk cycle after the release"),
    ("no beat after a fab release", r"beats came out after the release, none was queued"),
    ("probe register once the ring answers", r"reads [0-9a-f]+ after the release, expected"),
    ("ring trial: acknowledged final write", r"the write after the release was acknowledged, but"),
    ("ring trial: reset value", r"is read after the release, not the reset value 0"),
    ("ring trial: acknowledged write", r"the write was acknowledged, but [0-9a-f]+ is read"),
    ("ring trial: old or new value", r"is read, neither the old [0-9a-f]+ nor the new"),
    ("ring trial: value kept", r"changed to [0-9a-f]+ with no access"),
    ("camera trial: cameras in step", r"the cameras are out of step after the first line"),
    ("camera trial: line ends counted", r"line ends with a framing error, expected"),
    ("descriptor trial: beat taken in the first cycle", r"the beat on the port was not taken in the first fab_clk cycle"),
    ("descriptor trial: beat taken", r"the beat taken after the release was beat"),
    ("descriptor trial: nothing after a closed packet", r"beats followed the closed packet with nothing queued"),
    ("descriptor trial: one abort beat", r"beats followed the beat on the port, not one abort beat"),
    ("descriptor trial: abort count", r"the abort beat counts [0-9]+ discarded descriptors"),
    ("streamed packet: an abort beat follows", r"no beat followed the reset, not one abort beat"),
    ("streamed packet: the last beat is the abort", r"and the last is no abort beat with desc_tlast"),
    ("streamed packet: abort count within the queue", r"more than the queue holds"),
    ("streamed packet: beats before the abort", r"after the reset is not beat [0-9]+ of the packet"),
    ("reset sweep: FAB_DISCARDS", r"FAB_DISCARDS rose by"),
    ("reset sweep: descriptors queued", r"descriptors were queued"),
    ("first beats into an empty camera FIFO", r"beats into an empty FIFO waited"),
    ("camN_ready low during a camera or core reset", r"cam[0-3]_ready is high while px_rst_n or core_rst_n is asserted"),
    ("desc_tvalid low during a fab reset", r"desc_tvalid is high while fab_rst_n is asserted"),
    ("ring monitor: packets cut only by a ring reset", r"a ring packet ended after [0-9]+ bytes with no ring reset"),
    ("gate timing: STATUS in the closing cycle", r"STATUS [0-9a-f]+ shows gates [01]+ open, expected"),
    ("comb timing: packet of the comb line", r"comb timing: the packet of the comb line came"),
)

# Checks that no broken copy shows, each with the reason. The judge prints
# them with the table above.
UNSHOWN = {
    "ring reset under a request kept sending: packets out":
        "a whole packet leaves the node after the release only as the answer to a request that its "
        "access sequence kept through the ring reset, and the ring write trials, which run before "
        "these trials, reset the node in every cycle of an access; a copy whose ring reset leaves the "
        "access state alone fills the 20 errors shown there with stray and mismatched responses",
    "desc_tvalid low after a fab release":
        "the port register stays in reset for four fab_clk edges after the release, so in the first "
        "cycle after it desc_tvalid holds the value that the fab reset monitor judged in the cycle "
        "before; a copy must release the port at the first edge and also give it a beat while both "
        "sides of the FIFO are empty, and the synchronizer bypassed (reset taken straight from the "
        "port) fails the reset sweep, camN_ready and the first ring access first",
    "ring trial: acknowledged write":
        "it needs a table write that is acknowledged and then lost in the resets while the write "
        "after the release is not acknowledged, but the table is written before the reg bank answers; "
        "the copy that answers at the execute step (ring_ack_at_execute_alone) fails other ring trial "
        "checks with ring_clk at 1 ns and none at 10 ns",
    "ring trial: acknowledged final write":
        "the only copy that showed it, ring_ack_at_execute_alone, did so with ring_clk at 1 ns, where "
        "the node took the response of the table read-back before the table data was in it; at 10 ns "
        "the node takes the response 20 to 30 ns after the answer, when the data has arrived",
    "ring trial: value kept":
        "the only copy that showed it, ring_ack_at_execute_alone, did so with ring_clk at 1 ns, where "
        "the first read-back returned stale data and the second the table word; at 10 ns the node "
        "takes the response 20 to 30 ns after the answer, when the table data has arrived",
    "camera trial: cameras in step":
        "the counts are the testbench's own sol handshakes and every line after a release is sent "
        "whole by each camera, so they part only where a reset cuts a line before one camera has "
        "taken its sol beat; the four cameras share one receiver and FIFO design and are drained "
        "together, and the copies with the core reset on the FIFO read side of camera 1 or on the "
        "receiver of camera 2 fail the first-beat timing or stop camera 0 first",
    "descriptor trial: beat taken in the first cycle":
        "desc_tvalid must be low in the first fab_clk cycle after the core release and a beat must "
        "follow, but the abort beat is shown during the reset; a copy whose core reset also clears "
        "the port register loses the abort beat too, and the trial then waits for a beat until the "
        "watchdog ends the run",
    "descriptor trial: beat taken":
        "the testbench moves its beat index by one at each handshake whatever the beat holds, and "
        "the one-beat ready gives one handshake, so the index differs only where a resume after a fab "
        "reset of the sweep is still pending, which fails or stops the sweep first; a wrong beat "
        "fails as a descriptor beat mismatch",
}

INTACT = {
    "intact_reset_rules": RESET_RULES,
    "intact_gate_timing": GATE_TIMING,
    "intact_reset_rules_alone": RULES_ALONE,
    "intact_comb_timing": COMB_TIMING,
}


def all_entries():
    entries = dict(FAULTS)
    entries.update(NO_EFFECT)
    return entries


def bench_files():
    return [os.path.join("tb", name) for name in ("alnasl_dse_tb_pkg.sv", "axis_checker.sv", "alnasl_dse_tb.sv")]


def prepare(name, folder, cell_models):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    rtl_copy = os.path.join(folder, "rtl")
    if os.path.isdir(rtl_copy):
        shutil.rmtree(rtl_copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_copy)
    if name in INTACT:
        run = INTACT[name]
    elif name in all_entries():
        source, old, new, run, _, _ = all_entries()[name]
        path = os.path.join(rtl_copy, source)
        with open(path) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            sys.exit(f"bench_faults: FAIL {name}: the line to change is found {count} times in {source}, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    else:
        sys.exit(f"bench_faults: FAIL no entry named {name}")

    files = [cell_models] + sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv")))
    files += sorted(glob.glob(os.path.join(rtl_copy, "*.sv")))
    files += [os.path.join(ROOT, path) for path in bench_files() + list(run.files)]
    files += ["+incdir+" + os.path.join(ROOT, "tb")]
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(folder, "plusargs"), "w") as handle:
        handle.write(run.plusargs + "\n")


def read_log(folder, name):
    path = os.path.join(folder, name, "sim.log")
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return None


def judge(folder, only):
    entries = all_entries()
    faults = only if only else list(FAULTS)
    intact = [] if only else list(INTACT)
    problems = 0
    misses = 0
    shown = {}

    for name in intact:
        lines = read_log(folder, name)
        if lines is None:
            print(f"FAIL  {name}: no log")
            problems += 1
        elif "BENCH PASS" in lines and not any(line.startswith("ERROR") for line in lines):
            print(f"PASS  {name}: the intact RTL passes {INTACT[name]}")
        else:
            print(f"FAIL  {name}: the intact RTL does not pass {INTACT[name]}")
            problems += 1

    for name in faults:
        if name not in entries:
            print(f"FAIL  {name}: no such entry")
            problems += 1
            continue
        source, _, _, _, expected, aim = entries[name]
        shown[name] = read_log(folder, name) or []
        lines = read_log(folder, name)
        if lines is None:
            print(f"FAIL  {name}: no log")
            problems += 1
            continue
        ended = any(line.startswith("BENCH FAIL") or line.startswith("BENCH PASS") for line in lines)
        errors = [line for line in lines if line.startswith("ERROR")]
        held = [[line for line in errors if re.search(pattern, line)] for pattern in expected]
        if not ended:
            print(f"FAIL  {name}: the run did not end with a bench verdict")
            problems += 1
        elif name in LISTED_MISSES and ("BENCH FAIL" not in " ".join(lines) or not errors):
            print(f"MISS  {name}: not caught, listed: {LISTED_MISSES[name]}")
            misses += 1
        elif name in LISTED_MISSES:
            print(f"FAIL  {name}: listed as a miss, but now caught; take it off the list")
            problems += 1
        elif "BENCH FAIL" not in " ".join(lines) or not errors:
            print(f"FAIL  {name}: not caught, the broken copy of {source} passes ({aim})")
            problems += 1
        elif not all(held):
            print(f"FAIL  {name}: caught, but not shown by the check that it is held to ({aim}); first error: {errors[0]}")
            problems += 1
        else:
            print(f"PASS  {name}: {source} caught by {aim}: {held[0][0]}")

    unlisted = 0
    if not only:
        print("Bench checks shown failing by a broken copy (first 20 errors of each run):")
        seen = 0
        titles = [title for title, _ in BENCH_CHECKS]
        for title in UNSHOWN:
            if title not in titles:
                print(f"FAIL  {title}: listed as not reachable, but no such check")
                unlisted += 1
        for title, pattern in BENCH_CHECKS:
            copies = [name for name, lines in shown.items()
                      if any(line.startswith("ERROR") and re.search(pattern, line) for line in lines)]
            if copies:
                seen += 1
                print(f"  seen      {title}: {', '.join(copies)}")
                if title in UNSHOWN:
                    print(f"FAIL  {title}: listed as not reachable, but shown; take it off the list")
                    unlisted += 1
            elif title in UNSHOWN:
                print(f"  listed    {title}: not reachable: {UNSHOWN[title]}")
            else:
                print(f"  NOT SEEN  {title}: no broken copy shows it and no reason is listed")
                unlisted += 1
        print(f"  {seen} of {len(BENCH_CHECKS)} checks seen failing, {len(UNSHOWN)} listed as not reachable")

    total = len(faults) + len(intact)
    if problems:
        print(f"bench_faults: FAIL {problems} of {total} entries not as required")
    if unlisted:
        print(f"bench_faults: FAIL {unlisted} bench checks neither seen failing nor listed as not reachable, "
              f"or both")
    if problems or unlisted:
        return 1
    print(f"bench_faults: PASS {len(faults) - misses} of {len(faults)} broken copies caught by the checks that "
          f"they are held to, {misses} listed misses not caught, {len(intact)} intact runs pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("names")
    prep = sub.add_parser("prepare")
    prep.add_argument("name")
    prep.add_argument("folder")
    prep.add_argument("--cell-models", required=True)
    jud = sub.add_parser("judge")
    jud.add_argument("folder")
    jud.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()

    if arguments.command == "names":
        print(" ".join(list(FAULTS) + list(INTACT)))
        return 0
    if arguments.command == "prepare":
        prepare(arguments.name, arguments.folder, os.path.abspath(arguments.cell_models))
        return 0
    return judge(arguments.folder, arguments.only)


if __name__ == "__main__":
    sys.exit(main())
