#!/usr/bin/env python3
"""Proof of the allocator's wait bounds, one lane and bank pair a job.

While a completion of the watched lane waits for the watched bank, one of
three counts is bounded: the bank's grants to other lanes (--count grants),
the grants of the bank that the lane turns down for another bank (--count
turned), or the cycles in which the bank has a credit and the completion is
not granted (--count cycles)."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent

# The queue counts become a waiting flag that a grant may or may not clear, and
# the credit flags are free in every cycle. Both only add behaviour, so a bound
# proved on this abstraction holds for the RTL.
ABSTRACT_COUNTS = """  // abstract counts
  // A grant may leave more completions queued, and a bank's credit may come
  // and go in any cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++)
        if (!rst_n) queue_waiting[lane][bank] <= 1'b0;
        else if (arrival[lane][bank] && !match[lane][bank]) queue_waiting[lane][bank] <= 1'b1;
        else if (match[lane][bank] && !arrival[lane][bank]) queue_waiting[lane][bank] <= more[lane][bank];
  end

  assign credit_left = free_credit;
  assign queue_count = '0;
  assign credit_count = '0;
"""

PROPERTIES = """
  // reset in the first cycle only
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb assume (rst_n == !first);

  // one pair per lane and bank, maximal
  always_comb if (rst_n) begin
    for (int lane = 0; lane < LANES; lane++)
      assert ($countones(match[lane]) <= 1);
    for (int bank = 0; bank < BANKS; bank++) begin
      int pairs;
      pairs = 0;
      for (int lane = 0; lane < LANES; lane++)
        pairs += match[lane][bank];
      assert (pairs <= 1);
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++)
        assert (!(request[lane][bank] && !(|match[lane]) && !bank_taken[bank]));
  end

  // the count while the watched lane waits for the watched bank
  logic [7:0] counted;
  always_ff @(posedge clk) begin
    if (!rst_n || match[WATCH_LANE][WATCH_BANK])
      counted <= '0;
    else if ((queue_waiting[WATCH_LANE][WATCH_BANK] || arrival[WATCH_LANE][WATCH_BANK])
             && COUNTED && counted != 8'hff)
      counted <= counted + 1'b1;
  end
  always_comb if (rst_n) assert (counted <= BOUND);
endmodule
"""


COUNTED = {
    "grants": "bank_taken[WATCH_BANK]",
    "cycles": "credit_left[WATCH_BANK]",
    "turned": "declined[WATCH_LANE][WATCH_BANK]",
}
WHAT = {
    "grants": "grants to other lanes",
    "cycles": "cycles with a credit",
    "turned": "grants turned down",
}


def abstract(rtl, lane, bank, bound, count):
    text = rtl.read_text()
    ports = "  output logic [LANES-1:0]                     grant_valid,"
    counts = text.find("  // queue counts")
    if ports not in text or counts < 0 or not text.rstrip().endswith("endmodule"):
        sys.exit(f"FAIL alloc_bound: {rtl} no longer has the ports or count blocks this check replaces")
    text = text.replace(ports, "  input  logic [LANES-1:0][BANKS-1:0]          more,\n"
                               "  input  logic [BANKS-1:0]                     free_credit,\n" + ports)
    text = text[:text.find("  // queue counts")] + ABSTRACT_COUNTS
    header = f"`define WATCH_LANE {lane}\n`define WATCH_BANK {bank}\n`define BOUND {bound}\n"
    body = PROPERTIES.replace("COUNTED", COUNTED[count]).replace("WATCH_LANE", "`WATCH_LANE").replace("WATCH_BANK", "`WATCH_BANK")
    return header + text + body.replace("BOUND", "`BOUND")


def run_pair(out, rtl, lane, bank, bound, count, timeout):
    name = f"lane{lane}_bank{bank}"
    work = out / name
    (work / "src").mkdir(parents=True, exist_ok=True)
    (work / "src" / "cqd_pkg.sv").write_text((ROOT / "rtl" / "cqd_pkg.sv").read_text())
    (work / "src" / "alloc.sv").write_text(abstract(rtl, lane, bank, bound, count))
    (work / "job.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n"
        "read_slang cqd_pkg.sv alloc.sv --top cqd_alloc\nprep -top cqd_alloc\n\n"
        "[files]\nsrc/cqd_pkg.sv\nsrc/alloc.sv\n")
    try:
        result = subprocess.run(["sby", "-f", "job.sby", "-d", "run"], cwd=work, capture_output=True,
                                text=True, timeout=timeout)
        log = result.stdout
    except subprocess.TimeoutExpired:
        return name, "TIMEOUT", ""
    (work / "sby.log").write_text(log)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    step = re.findall(r"failed assertion .* step (\d+)", log)
    return name, done[-1] if done else "NO RESULT", f" (counterexample at step {step[-1]})" if step else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl" / "top" / "cqd_alloc.sv")
    parser.add_argument("--bound", type=int, required=True)
    parser.add_argument("--count", choices=sorted(COUNTED), default="grants")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--pairs", default="all", help="all, or lane:bank[,lane:bank]")
    args = parser.parse_args()

    if args.pairs == "all":
        pairs = [(lane, bank) for lane in range(4) for bank in range(4)]
    else:
        pairs = [tuple(int(x) for x in item.split(":")) for item in args.pairs.split(",")]
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda pair: run_pair(args.out, args.rtl, *pair, args.bound, args.count,
                                                     args.timeout),
                                pairs))
    failed = 0
    for name, status, detail in results:
        print(f"{'PASS' if status == 'PASS' else 'FAIL'} alloc_bound {name}: at most {args.bound} "
              f"{WHAT[args.count]}, {status}{detail}")
        failed += status != "PASS"
    print(f"{'PASS' if failed == 0 else 'FAIL'} alloc_bound: {len(results) - failed} of {len(results)} pairs proved")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
