#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]

# FAULTS
# Each is one edit of one RTL file, and the text it replaces must occur exactly once.
FAULTS = {
    # The reload word count keeps its value through a reset.
    "merge_index_unreset": ("reload_merge.sv",
                            "    if (!reset_n) begin\n      index <= '0;\n    end else if (word_valid) begin",
                            "    if (word_valid) begin"),
    # The writeback word count keeps its value through a reset.
    "writeback_index_unreset": ("tile_control.sv",
                                "      writeback_index <= '0;\n",
                                ""),
    # Two skid entries stay open with five held, so the second one is the head.
    "skid_open_head": ("skid_buffer.sv",
                       "if (count_next <= (POINTER_BITS + 1)'(ENTRIES - 2)) begin",
                       "if (count_next <= (POINTER_BITS + 1)'(ENTRIES - 1)) begin"),
    # The top starts each slice with seven command credits for six entries.
    "credit_seven": ("quad_ingress.sv",
                     "credit[s] <= 3'd6;",
                     "credit[s] <= 3'd7;"),
    # Bit 0 of subblock 2's minimum is inverted at the summary store's write data.
    "store_minimum_bit": ("depth_slice.sv",
                          "    .write_data (summary),",
                          "    .write_data (summary ^ (256'd1 << 64)),"),
    # The second level of the written range's maximum tree sees bit 1 of its upper operand at 1.
    "maximum_tree_bit": ("quad_range.sv",
                         "if (high[n + step] > high[n]) begin",
                         "if ((high[n + step] | ((step == 2) ? 16'd2 : 16'd0)) > high[n]) begin"),
    # Lane pair 2 of group 0 enters the compare stage active without coverage.
    "pair_active_uncovered": ("issue.sv",
                              "next_active[p]         = group_covered[2*(g*PAIRS+p) +: 2] != 2'b00;",
                              "next_active[p]         = group_covered[2*(g*PAIRS+p) +: 2] != 2'b00 || (g == 0 && p == 2);"),
    # The lane gates open on the edge after the accept, so each lane register loads the cycle after the beat.
    "lane_gate_late": ("reload_fanout.sv",
                       "      .enable      (reload_ready),",
                       "      .enable      (lane_valid),"),
    # The lane gates follow reload_ready one edge late, so the first beat after ready rises is not loaded.
    "lane_ready_late": ("reload_fanout.sv",
                        "    clock_gate gate (\n      .clk         (clk),\n      .enable      (reload_ready),",
                        "    logic ready_late;\n\n    always_ff @(posedge clk) begin\n      ready_late <= reload_ready;\n    end\n\n"
                        "    clock_gate gate (\n      .clk         (clk),\n      .enable      (ready_late),"),
    # The merge takes a word on every second cycle at most, so a tile takes 511 cycles.
    "merge_half_rate": ("reload_merge.sv",
                        "  assign word_valid = active && head_valid;",
                        "  logic took_last;\n\n  always_ff @(posedge clk) begin\n    took_last <= reset_n && word_valid;\n  end\n\n"
                        "  assign word_valid = active && head_valid && !took_last;"),
    # With fewer than eight lanes, every lane pair serves the banks of the groups that are not in compare.
    "rotated_group_inverted": ("depth_slice.sv",
                               "if (compare_group == GROUP_BITS'(g) && g * PAIRS + p < 8) begin",
                               "if (!(compare_group == GROUP_BITS'(g) && g * PAIRS + p < 8)) begin"),
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of rtl/ with one fault.")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    name, find, replace = FAULTS[args.fault]
    if args.output.exists():
        shutil.rmtree(args.output)
    shutil.copytree(ROOT / "rtl", args.output)

    path = args.output / name
    text = path.read_text()
    count = text.count(find)
    if count != 1:
        sys.exit(f"error: {args.fault}: the text to replace occurs {count} times in rtl/{name}")
    path.write_text(text.replace(find, replace))
    print(f"{args.output}: rtl/{name} with the fault {args.fault}")


if __name__ == "__main__":
    main()
