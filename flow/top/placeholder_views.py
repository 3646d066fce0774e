#!/usr/bin/env python3
import argparse
import math
import pathlib

NORTH = (
    [("trace_data", "input", bit) for bit in range(64)]
    + [("scan_in_src", "input", bit) for bit in range(4)]
    + [("trace_valid", "input", None), ("rst_src_n", "input", None),
       ("clk_src", "input", None), ("clk_scan", "input", None)]
    + [("scan_out_src", "output", bit) for bit in range(4)]
    + [("trace_data", "input", bit) for bit in range(64, 128)]
)

SOUTH = (
    [("fifo_data", "output", bit) for bit in range(32)]
    + [("fifo_kind", "output", bit) for bit in range(2)]
    + [("fifo_valid", "output", None), ("fifo_pop", "input", None),
       ("scan_in_core", "input", None), ("test_mode", "input", None),
       ("clk_core", "input", None), ("rst_core_n", "input", None),
       ("scan_en", "input", None), ("scan_out_core", "output", None)]
    + [("fifo_data", "output", bit) for bit in range(32, 64)]
)

BUSES = {"trace_data": 128, "scan_in_src": 4, "scan_out_src": 4,
         "fifo_data": 64, "fifo_kind": 2}

CLOCKS = ("clk_src", "clk_core", "clk_scan")

# setup at the pin and clock to output, in ps, from the partition's port budgets
CONSTRAINED = {
    "trace_data": ("clk_src", 373.0),
    "trace_valid": ("clk_src", 373.0),
    "fifo_pop": ("clk_core", 400.0),
    "scan_en": ("clk_core", 300.0),
    "scan_in_core": ("clk_core", 100.0),
    "scan_in_src": ("clk_scan", 100.0),
}
LAUNCHED = {
    "fifo_data": ("clk_core", 300.0),
    "fifo_kind": ("clk_core", 300.0),
    "fifo_valid": ("clk_core", 300.0),
    "scan_out_core": ("clk_core", 300.0),
    "scan_out_src": ("clk_scan", 300.0),
}
ASYNCHRONOUS = {"rst_src_n": "clk_src", "rst_core_n": "clk_core"}

# insertion delay from the pin to the partition's flops at the slow corner, in ps,
# from the partition's clock tree run: the top's tree builder balances against it
CLOCK_TREE = {"clk_core": (116.0, 154.0), "clk_src": (190.0, 265.0)}

# corner scale on the budgets: the slow view is the budget itself
CORNERS = {"SS": 1.0, "TT": 0.75, "FF": 0.6}


def pin_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def edge_positions(count, width):
    # the partition's own order and spacing: M5 tracks from 2 um inside each corner
    first = math.ceil((2.0 - 0.012) / 0.048)
    last = math.floor((width - 2.0 - 0.012) / 0.048)
    step = (last - first) / (count - 1)
    return [0.012 + round(first + index * step) * 0.048 for index in range(count)]


def write_lef(path, width, height, strap_pitch, strap_width):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO tce_source",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN tce_source 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    pin_length = 0.192
    for pins, y_low, y_high in (
        (NORTH, height - pin_length, height),
        (SOUTH, 0.0, pin_length),
    ):
        for (name, direction, bit), x in zip(pins, edge_positions(len(pins), width)):
            full = pin_name(name, bit)
            use = "CLOCK" if name in CLOCKS else "SIGNAL"
            lines += [
                f"  PIN {full}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                "      LAYER M5 ;",
                f"        RECT {x - 0.012:.3f} {y_low:.3f} {x + 0.012:.3f} {y_high:.3f} ;",
                "    END",
                f"  END {full}",
            ]
    for net, offset in (("VDD", strap_pitch / 4), ("VSS", 3 * strap_pitch / 4)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = offset
        while y + strap_width / 2 < height:
            lines.append(f"        RECT 0.000 {y - strap_width / 2:.3f} {width:.3f} {y + strap_width / 2:.3f} ;")
            y += strap_pitch
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    # m5 stays open at the pin ends so that the pins can be reached from outside
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {pin_length + 0.1:.3f} {width:.3f} {height - pin_length - 0.1:.3f} ;"]
    lines += ["  END", "END tce_source", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def scalar(value):
    return f'values ("{value:.1f}") ;'


def write_liberty(path, corner, scale, area):
    text = [
        f"library (tce_source_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  default_max_transition : 320 ;",
        f"  nom_voltage : {0.63 if corner == 'SS' else 0.7 if corner == 'TT' else 0.77} ;",
    ]
    for name, width in BUSES.items():
        text += [
            f"  type (bus_{name}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    text += ["  cell (tce_source) {", f"    area : {area:.2f} ;", "    interface_timing : true ;"]
    names = list(dict.fromkeys(name for name, _, _ in NORTH + SOUTH))
    for name in names:
        direction = next(d for n, d, _ in NORTH + SOUTH if n == name)
        body = [f"      direction : {direction} ;"]
        if direction == "input":
            body.append("      capacitance : 0.6 ;")
        else:
            body.append("      max_capacitance : 40 ;")
        if name in CLOCKS:
            body.append("      clock : true ;")
        if name in CONSTRAINED:
            clock, setup = CONSTRAINED[name]
            for kind, value in (("setup_rising", setup * scale), ("hold_rising", 10.0)):
                body += [
                    "      timing () {",
                    f"        related_pin : \"{clock}\" ;",
                    f"        timing_type : {kind} ;",
                    f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                    f"        fall_constraint (scalar) {{ {scalar(value)} }}",
                    "      }",
                ]
        if name in ASYNCHRONOUS:
            for kind, value in (("recovery_rising", 100.0 * scale), ("removal_rising", 10.0)):
                body += [
                    "      timing () {",
                    f"        related_pin : \"{ASYNCHRONOUS[name]}\" ;",
                    f"        timing_type : {kind} ;",
                    f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                    "      }",
                ]
        if name in LAUNCHED:
            clock, delay = LAUNCHED[name]
            body += [
                "      timing () {",
                f"        related_pin : \"{clock}\" ;",
                "        timing_type : rising_edge ;",
                f"        cell_rise (scalar) {{ {scalar(delay * scale)} }}",
                f"        cell_fall (scalar) {{ {scalar(delay * scale)} }}",
                f"        rise_transition (scalar) {{ {scalar(30.0)} }}",
                f"        fall_transition (scalar) {{ {scalar(30.0)} }}",
                "      }",
            ]
        if name in CLOCK_TREE:
            for kind, value in zip(("min_clock_tree_path", "max_clock_tree_path"), CLOCK_TREE[name]):
                body += [
                    "      timing () {",
                    f"        timing_type : {kind} ;",
                    "        timing_sense : positive_unate ;",
                    f"        cell_rise (scalar) {{ {scalar(value * scale)} }}",
                    f"        cell_fall (scalar) {{ {scalar(value * scale)} }}",
                    "      }",
                ]
        if name in BUSES:
            text += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + body + ["    }"]
        else:
            text += [f"    pin ({name}) {{"] + body + ["    }"]
    text += ["  }", "}", ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    # outline of the partition's placed run at FIFO_DEPTH 24
    parser.add_argument("--width", type=float, default=71.604)
    parser.add_argument("--height", type=float, default=71.82)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "tce_source.lef", args.width, args.height, 5.4, 0.288)
    for corner, scale in CORNERS.items():
        write_liberty(args.out / f"tce_source_{corner}.lib", corner, scale, args.width * args.height)


if __name__ == "__main__":
    main()
