#!/usr/bin/env python3

import argparse
import math
import re

# PORTS
# The stream width follows the tree depth of the package, 16 x (2^(D+1) - 1).
INPUTS = [("clk", 1), ("rst_n", 1), ("scan_en", 1), ("scan_in", 1), ("cand_valid", 1),
          ("cand_mark", 1), ("cand_energy", 250), ("cand_overflow", 25), ("cand_veto", 9),
          ("cand_position", 9), ("tree_stream", None)]
OUTPUTS = [("scan_out", 1), ("res_valid", 1), ("res_data", 25)]

# The stand-in holds the top to the tile's port budgets, in ps. The outside of
# the tile gets 450 ps of the 941 ps cycle each way, so after the 28 ps of
# setup uncertainty a pin's setup and clock-to-output take the other 463 ps.
SETUP_PS = 463.0
HOLD_PS = 0.0
CLOCK_TO_OUTPUT_PS = 463.0
INPUT_CAP_FF = 0.6


def bits(ports):
    for name, width in ports:
        if width == 1:
            yield name
        else:
            for index in range(width):
                yield f"{name}[{index}]"


def tracks(offset, pitch, start, end):
    first = math.ceil((start - offset) / pitch)
    last = math.floor((end - offset) / pitch)
    return [round(offset + index * pitch, 3) for index in range(first, last + 1)]


def write_lef(path, width, height):
    names = list(bits(INPUTS)) + list(bits(OUTPUTS))
    directions = {name: "INPUT" for name in bits(INPUTS)}
    directions.update({name: "OUTPUT" for name in bits(OUTPUTS)})
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO jec_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN jec_tile 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    # SIGNAL PINS ON THE NORTH EDGE
    # Pins alternate between M5 and M3, each layer spread evenly over its own
    # tracks.
    for layer, offset, pitch, half, share in (("M5", 0.012, 0.048, 0.012, names[0::2]),
                                               ("M3", 0.009, 0.036, 0.009, names[1::2])):
        places = tracks(offset, pitch, 2.0, width - 2.0)
        if len(places) < len(share):
            raise SystemExit(f"{len(names)} pins do not fit on a {width} um edge")
        for index, name in enumerate(share):
            x = places[index * len(places) // len(share)]
            lines += [f"  PIN {name}", f"    DIRECTION {directions[name]} ;",
                      "    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                      f"      RECT {x - half:.3f} {height - 0.4:.3f} {x + half:.3f} {height:.3f} ;",
                      "    END", f"  END {name}"]

    # SUPPLY STRAPS ON M5
    for net, use, offset in (("VDD", "POWER", 1.5), ("VSS", "GROUND", 2.988)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        x = offset
        while x + 0.12 < width - 0.5:
            lines.append(f"      RECT {x:.3f} 0.000 {x + 0.12:.3f} {height - 1.0:.3f} ;")
            x += 2.976
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTIONS
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        top = height if layer in ("M1", "M2", "M4") else height - 1.0
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {top:.3f} ;"]
    lines += ["  END", "END jec_tile", "", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_liberty(path, width, height):
    lines = ["library (jec_tile) {", '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
             '  leakage_power_unit : "1nW" ;', "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1 ;", "  nom_temperature : 100 ;", "  nom_voltage : 0.63 ;",
             "  delay_model : table_lookup ;",
             "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
             "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
             "  operating_conditions (stand_in) { process : 1 ; temperature : 100 ; voltage : 0.63 ; }",
             "  default_operating_conditions : stand_in ;"]

    # BUS TYPES
    for width_bits in sorted({bits_wide for _, bits_wide in INPUTS + OUTPUTS if bits_wide > 1}):
        lines += [f"  type (bus_{width_bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width_bits} ;", f"    bit_from : {width_bits - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]

    lines += ["  cell (jec_tile) {", f"    area : {width * height:.1f} ;", "    dont_touch : true ;",
              "    interface_timing : true ;",
              "    pin (clk) {", "      direction : input ;", "      clock : true ;",
              f"      capacitance : {INPUT_CAP_FF} ;", "    }"]

    def constant(kind, value):
        return [f"        {kind} (scalar) {{ values (\"{value}\") ; }}"]

    def group(name, width_bits):
        if width_bits == 1:
            return [f"    pin ({name}) {{"]
        return [f"    bus ({name}) {{", f"      bus_type : bus_{width_bits} ;"]

    for name, width_bits in INPUTS:
        if name == "clk":
            continue
        lines += group(name, width_bits) + ["      direction : input ;", f"      capacitance : {INPUT_CAP_FF} ;"]
        for kind, value in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            lines += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;"]
            lines += constant("rise_constraint", value) + constant("fall_constraint", value)
            lines.append("      }")
        lines.append("    }")
    for name, width_bits in OUTPUTS:
        lines += group(name, width_bits) + ["      direction : output ;", "      max_capacitance : 80 ;",
                                            "      timing () {", '        related_pin : "clk" ;',
                                            "        timing_type : rising_edge ;"]
        lines += constant("cell_rise", CLOCK_TO_OUTPUT_PS) + constant("cell_fall", CLOCK_TO_OUTPUT_PS)
        lines += constant("rise_transition", 25.0) + constant("fall_transition", 25.0)
        lines += ["      }", "    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def die_size(path):
    with open(path) as text:
        units = 1000
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                return (max(numbers[0::2]) - min(numbers[0::2])) / units, (max(numbers[1::2]) - min(numbers[1::2])) / units
    raise SystemExit(f"no DIEAREA in {path}")


def stream_bits(package):
    with open(package) as text:
        depth = int(re.search(r"TREE_DEPTH\s*=\s*(\d+)", text.read()).group(1))
    return 16 * (2 ** (depth + 1) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="the RTL package that sets TREE_DEPTH")
    parser.add_argument("--width", type=float, default=69.984)
    parser.add_argument("--height", type=float, default=70.2)
    parser.add_argument("--floorplan", help="the tile's floorplan DEF, whose die size wins")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()
    width, height = die_size(args.floorplan) if args.floorplan else (args.width, args.height)
    INPUTS[-1] = ("tree_stream", stream_bits(args.package))
    write_lef(args.lef, width, height)
    write_liberty(args.lib, width, height)


if __name__ == "__main__":
    main()
