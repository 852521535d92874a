import re

# The kit's flop models have no delay, so a flop behind a deeper clock buffer
# tree would sample its neighbour's new value. The run-time copy for Icarus gives
# every flop and latch output a small delay, well inside the shift period.
OUTPUT_BUFFER = re.compile(r"\bbuf \((QN?), (int_fwire_IQN?)\);")
CLOCK_TO_Q_NS = 0.05

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Verilator evaluates a sequential UDP on every change of any input, which costs a
# trigger for each input of each flop, and without a delay the flops then race
# through the clock tree. For Verilator the copy replaces the kit's state
# primitives by two-state modules with nonblocking updates. The error primitives
# only flag X on the clock, which two-state simulation cannot show.
STATE_MODULES = {
    "altos_dff": """module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule""",
    "altos_dff_err": """module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule""",
    "altos_dff_sr_0": """module altos_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule""",
    "altos_dff_sr_err": """module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule""",
    "altos_latch": """module altos_latch (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule""",
}
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+\n`else\n`define .*?^`endif\n", re.S | re.M)
STATE_INSTANCE = re.compile(r"^\t(altos_\w+) \(", re.M)


class ModelError(Exception):
    pass


# Without SDF the specify blocks do nothing, yet the gates that form their
# conditions take about 40% of the run time. The copy keeps the function alone,
# with the inputs read directly in place of the copies the timing checks drive.
def function_only(module, clock_to_q):
    ports = re.findall(r"\w+", re.match(r"module \w+\s*(\([^)]*\))?", module).group(1) or "")
    function = module.removesuffix("endmodule").split("\t// Timing")[0]
    for port in ports:
        function = re.sub(rf"\bdelayed_{port}\b", port, function)

    # The declarations of the delayed copies now name the ports themselves
    def port_declaration(line):
        names = re.findall(r"\w+", line.group(0))[1:]
        return "" if set(names) <= set(ports) else line.group(0)

    function = re.sub(r"^\twire [^;]*;\n", port_declaration, function, flags=re.M)
    if clock_to_q:
        function = OUTPUT_BUFFER.sub(rf"buf #({clock_to_q}) (\1, \2);", function.rstrip())
    return function.rstrip() + "\nendmodule"


# A module instance needs a name where a UDP instance has none
def state_instances(module):
    count = iter(range(len(module)))
    return STATE_INSTANCE.sub(lambda match: f"\t{match.group(1)} u_state{next(count)} (", module)


def cell_library(kit_dir, path, clock_to_q=CLOCK_TO_Q_NS, two_state=False):
    sources = sorted(source for source in kit_dir.glob("*.v") if source.name != "dff.v")
    if not sources:
        raise ModelError(f"no cell models in {kit_dir}")

    # The kit ships only the RVT models; the LVT and SLVT cells have the same function
    text = list(STATE_MODULES.values()) if two_state else []
    for source in sources:
        copies = []
        body = source.read_text()
        if two_state:
            for name in STATE_INSTANCE.findall(body):
                if name not in STATE_MODULES:
                    raise ModelError(f"no two-state model for the primitive {name} in {source.name}")
            body = PRIMITIVE.sub("", body)
            if re.search(r"^\s*primitive\b", body, re.M):
                raise ModelError(f"a primitive of {source.name} is left in the two-state copy")
        body = re.sub(r"^module \w+.*?^endmodule", lambda module: function_only(module.group(0), clock_to_q),
                      body, flags=re.S | re.M)
        if two_state:
            body = re.sub(r"^module \w+.*?^endmodule", lambda module: state_instances(module.group(0)),
                          body, flags=re.S | re.M)
        for module in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", body, re.S | re.M):
            for vt in ("L", "SL"):
                copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module, count=1))
        text += [body, "`celldefine"] + copies + ["`endcelldefine"]
    path.write_text("\n".join(text) + "\n")


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise ModelError(f"netlist {path} not found")
        for name, body in MODULE.findall(path.read_text()):
            if name in modules:
                raise ModelError(f"module {name} is defined twice")
            ports = [(direction, int(msb) - int(lsb) + 1 if msb else 1, port)
                     for direction, msb, lsb, port in PORT.findall(body)]
            masters = [master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS]
            modules[name] = {"ports": ports, "masters": masters}
    return modules
