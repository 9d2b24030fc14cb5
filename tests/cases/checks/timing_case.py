#!/usr/bin/env python3
# Small two-level design that misses every timing target

# Each partition has a long word clock chain (word insertion), a Gray bit
# behind a long buffer chain (Gray delay and spread), a long core clock chain
# (core insertion and skew against the top's flop) and a long data path
# (setup). Its constraints set the project's transition limits.
# Its two activity dumps toggle every pin alike, so idle power equals full load.

import sys
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []
        self.nets = {}

    def connect(self, net, pin, direction):
        self.nets.setdefault(net, []).append((pin, direction))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))
        for pin, (net, direction) in pins.items():
            self.connect(net, f"{name}:{pin}", direction)

    def chain(self, name, start, length):
        net = start
        for i in range(length):
            out = f"{name}_{i}"
            self.cell(BUFFER, f"{name}_b{i}", {"A": (net, "I"), "Y": (out, "O")})
            net = out
        return net

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(port for port, _ in self.ports)});"]
        for port, direction in self.ports:
            lines.append(f"  {'input' if direction == 'I' else 'output'} {port};")
        for net in sorted(set(self.nets) - {port for port, _ in self.ports}):
            lines.append(f"  wire {net};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
            escaped = f"\\{name} " if "." in name else name
            lines.append(f"  {master} {escaped} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
                 '*VERSION "-"', '*DESIGN_FLOW "-"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        ports = dict(self.ports)
        for net, pins in sorted(self.nets.items()):
            lines += [f"*D_NET {net} 2.0", "*CONN"]
            if net in ports:
                lines.append(f"*P {net} {ports[net]}")
            lines += [f"*I {pin} {direction}" for pin, direction in pins]
            lines += ["*CAP", f"1 {net}:1 2.0", "*RES"]
            ends = ([net] if net in ports else []) + [pin for pin, _ in pins]
            lines += [f"{i + 1} {net}:1 {end} 10.0" for i, end in enumerate(ends)]
            lines += ["*END", ""]
        return "\n".join(lines)


def partition():
    module = Module("lmr_mod", [("core_clk", "I"), ("wclk", "I"), ("d", "I"), ("q", "O")])
    word = module.chain("word_clock", "wclk", 40)
    core = module.chain("core_clock", "core_clk", 60)
    for bit in (0, 1):
        module.cell(FLOP, f"u_elastic_buffer.write_gray_{bit}",
                    {"CLK": (word, "I"), "D": ("d", "I"), "QN": (f"gray_{bit}", "O")})
    late = module.chain("gray_delay", "gray_0", 60)
    for bit, source in ((0, late), (1, "gray_1")):
        module.cell(FLOP, f"u_elastic_buffer.u_sync_write_pointer.meta_{bit}",
                    {"CLK": (core, "I"), "D": (source, "I"), "QN": (f"meta_{bit}", "O")})
    slow = module.chain("data_path", "meta_0", 90)
    module.cell(FLOP, "capture", {"CLK": (core, "I"), "D": (slow, "I"), "QN": ("q", "O")})
    return module


def top():
    module = Module("lmr_top", [("core_clk", "I"), ("wclk0", "I"), ("wclk1", "I"), ("d", "I"), ("q", "O")])
    for k in (0, 1):
        pins = {"core_clk": "core_clk", "wclk": f"wclk{k}", "d": "d", "q": f"mod_q{k}"}
        module.cells.append(("lmr_mod", f"u_mod{k}", {pin: (net, "I") for pin, net in pins.items()}))
        for pin, net in pins.items():
            module.connect(net, f"u_mod{k}:{pin}", "O" if pin == "q" else "I")
    module.cell("AND2x2_ASAP7_75t_R", "join", {"A": ("mod_q0", "I"), "B": ("mod_q1", "I"), "Y": ("joined", "O")})
    module.cell(FLOP, "top_flop", {"CLK": ("core_clk", "I"), "D": ("joined", "I"), "QN": ("q", "O")})
    return module


TOP_SDC = """\
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name wclk0 -period 1000 [get_ports wclk0]
create_clock -name wclk1 -period 1000 [get_ports wclk1]
set_clock_groups -asynchronous -group core_clk -group wclk0 -group wclk1
set_input_delay 0 -clock wclk0 [get_ports d]
set_output_delay 0 -clock core_clk [get_ports q]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition -clock_path 80 [all_clocks]
set_max_transition 320 [current_design]
"""

COPY_SDC = """\
set_max_delay 700 -from [get_cells {u_elastic_buffer.write_gray*}] -to [get_cells {u_elastic_buffer.u_sync_write_pointer.meta*}]
set_false_path -hold -from [get_ports d]
"""


def vcd(modules):
    """Every pin of every cell, and every port, toggling each nanosecond for 100 ns."""
    codes = []
    lines = ["$timescale 1ps $end", "$scope module tb $end"]

    def scope(module, name):
        lines.append(f"$scope module {name} $end")
        for port, _ in module.ports:
            codes.append(f"v{len(codes)}")
            lines.append(f"$var wire 1 {codes[-1]} {port} $end")
        for master, cell, pins in module.cells:
            if master in modules:
                scope(modules[master], cell)
                continue
            lines.append(f"$scope module {cell} $end")
            for pin in pins:
                codes.append(f"v{len(codes)}")
                lines.append(f"$var wire 1 {codes[-1]} {pin} $end")
            lines.append("$upscope $end")
        lines.append("$upscope $end")

    scope(modules["lmr_top"], "dut")
    lines += ["$upscope $end", "$enddefinitions $end"]
    for step in range(101):
        lines.append(f"#{step * 1000}")
        lines += [f"{step % 2}{code}" for code in codes]
    return "\n".join(lines) + "\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    modules = {module.name: module for module in (partition(), top())}
    for module in modules.values():
        (out / f"{module.name}.v").write_text(module.verilog())
        (out / f"{module.name}.spef").write_text(module.spef())
    for window in ("busy", "idle"):
        (out / f"{window}.vcd").write_text(vcd(modules))
    (out / "lmr_top.sdc").write_text(TOP_SDC)
    (out / "lmr_mod_copy.sdc").write_text(COPY_SDC)
    print(f"timing case: written to {out}")


if __name__ == "__main__":
    main()
