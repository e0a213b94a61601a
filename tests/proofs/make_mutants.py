#!/usr/bin/env python3
# Mutant copies for the proofs

import argparse
import os
import sys


class EditError(Exception):
    pass


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        raise EditError(f"{source}: expected exactly one match of {old!r}, found {count}")
    return text.replace(old, new)


def nco_copy(text, module, mutation):
    source = "tsp_nco.sv"

    # Rename the module
    text = replace_once(text, "module tsp_nco\n", f"module {module}\n", source)

    # Bring out the phase, step count and step for the induction invariants
    text = replace_once(
        text,
        "  output logic signed [TRIG_WIDTH-1:0] sin_value\n);\n",
        "  output logic signed [TRIG_WIDTH-1:0] sin_value,\n"
        "  output logic [PHASE_WIDTH-1:0]       observed_phase,\n"
        "  output logic [POSITION_WIDTH-1:0]    observed_count,\n"
        "  output logic [PHASE_WIDTH-1:0]       observed_step\n);\n",
        source)
    observed_phase = "phase"

    # Invert phase[7] at the flop output
    if mutation in ("mutant", "control"):
        text = replace_once(
            text,
            "  logic [PHASE_WIDTH-1:0]    phase;\n",
            "  logic [PHASE_WIDTH-1:0]    phase;\n"
            "  logic [PHASE_WIDTH-1:0]    phase_q;\n"
            "  assign phase = phase_q ^ 16'h0080;\n",
            source)
        text = replace_once(text, "      phase <= start_phase;\n",
                            "      phase_q <= start_phase;\n", source)

        # Write the output back on a hold step, or hold the flop plainly for the control
        hold = "    end else begin\n      phase_q <= phase;\n" if mutation == "mutant" else ""
        text = replace_once(text, "      phase <= phase + step_copy;\n    end\n",
                            "      phase_q <= phase + step_copy;\n" + hold + "    end\n", source)
        observed_phase = "phase_q"

    # Drive the observation ports
    text = replace_once(
        text,
        "\nendmodule\n",
        f"\n  assign observed_phase = {observed_phase};\n"
        "  assign observed_count = step_count;\n"
        "  assign observed_step = step_copy;\n"
        "\nendmodule\n",
        source)
    return text


def sched_copy(text, module, mutation):
    source = "tsp_mem_sched.sv"

    # Rename the module
    text = replace_once(text, "module tsp_mem_sched\n", f"module {module}\n", source)

    # Tie config_write to 0 in the read enable
    if mutation == "mutant":
        text = replace_once(text, "      read_next[i] = config_select[i] & ~config_write;\n",
                            "      read_next[i] = config_select[i] & ~1'b0;\n", source)
    return text


def lane_copy(text, module, mutation):
    source = "tsp_demod_lane.sv"

    # Rename the module
    text = replace_once(text, "module tsp_demod_lane\n", f"module {module}\n", source)

    # Bring out the registers in front of the bank and the q sum for the invariants
    text = replace_once(
        text,
        "  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [ENTRIES]\n);\n",
        "  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q [ENTRIES],\n"
        "  output logic signed [TRIG_WIDTH-1:0]        observed_cos,\n"
        "  output logic signed [TRIG_WIDTH-1:0]        observed_sin,\n"
        "  output logic signed [PRODUCT_WIDTH-1:0]     observed_product_i,\n"
        "  output logic signed [PRODUCT_WIDTH-1:0]     observed_product_q,\n"
        "  output logic                                observed_load,\n"
        "  output logic [ENTRIES-1:0]                  observed_position,\n"
        "  output logic signed [ACCUMULATOR_WIDTH-1:0] observed_sum_q\n);\n",
        source)

    # Clock the q gate of entry 0 from the inverted clock
    if mutation == "mutant":
        text = replace_once(
            text,
            "    tsp_clock_gate u_entry_q_gate (\n      .clk       (clk),\n",
            "    tsp_clock_gate u_entry_q_gate (\n      .clk       ((e == 0) ? ~clk : clk),\n",
            source)

    # Drive the observation ports
    text = replace_once(
        text,
        "\nendmodule\n",
        "\n  assign observed_cos = cos_copy;\n"
        "  assign observed_sin = sin_copy;\n"
        "  assign observed_product_i = product_i;\n"
        "  assign observed_product_q = product_q;\n"
        "  assign observed_load = accumulate_load;\n"
        "  assign observed_position = position;\n"
        "  assign observed_sum_q = sum_q;\n"
        "\nendmodule\n",
        source)
    return text


def capture_copy(text, module):
    source = "tsp_sram_512x64.sv"

    # Rename the module
    text = replace_once(text, "module tsp_sram_512x64 (\n", f"module {module} (\n", source)

    # Tie the capture gate's enable to 1
    text = replace_once(text, "    .enable    (read_pending),\n",
                        "    .enable    (1'b1),\n", source)
    return text


def config_copy(text, module):
    source = "tsp_config.sv"

    # Rename the module
    text = replace_once(text, "module tsp_config\n", f"module {module}\n", source)

    # Bring out the STATUS write and the queue stall
    text = replace_once(
        text,
        "  output logic [WORD_WIDTH-1:0]    readback_data\n);\n",
        "  output logic [WORD_WIDTH-1:0]    readback_data,\n"
        "  output logic                     observed_write_status,\n"
        "  output logic                     observed_queue_stall\n);\n",
        source)
    text = replace_once(
        text,
        "\nendmodule\n",
        "\n  assign observed_write_status = write_status;\n"
        "  assign observed_queue_stall = queue_stall;\n"
        "\nendmodule\n",
        source)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the original and mutated copies for the proofs.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/proofs/copies")
    args = parser.parse_args()

    with open(os.path.join(args.rtl, "tsp_nco.sv")) as stream:
        nco = stream.read()
    with open(os.path.join(args.rtl, "tsp_mem_sched.sv")) as stream:
        sched = stream.read()
    with open(os.path.join(args.rtl, "tsp_demod_lane.sv")) as stream:
        lane = stream.read()
    with open(os.path.join(args.rtl, "tsp_config.sv")) as stream:
        config = stream.read()
    with open(os.path.join(args.rtl, "tsp_sram_512x64.sv")) as stream:
        sram = stream.read()

    try:
        copies = {
            "nco_original.sv": nco_copy(nco, "nco_original", "original"),
            "nco_mutant.sv": nco_copy(nco, "nco_mutant", "mutant"),
            "nco_control.sv": nco_copy(nco, "nco_control", "control"),
            "sched_original.sv": sched_copy(sched, "tsp_mem_sched_original", "original"),
            "sched_mutant.sv": sched_copy(sched, "tsp_mem_sched_mutant", "mutant"),
            "lane_original.sv": lane_copy(lane, "tsp_demod_lane_original", "original"),
            "lane_mutant.sv": lane_copy(lane, "tsp_demod_lane_mutant", "mutant"),
            "config_observed.sv": config_copy(config, "tsp_config_observed"),
            "capture_mutant.sv": capture_copy(sram, "tsp_sram_512x64_mutant"),
        }
    except EditError as error:
        print(f"make_mutants: {error}", file=sys.stderr)
        print("make_mutants: the RTL has changed, so the edit must be written again", file=sys.stderr)
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    for name, text in copies.items():
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write(text)
        print(f"make_mutants: {os.path.join(args.out, name)}")


if __name__ == "__main__":
    main()
