"""Chain descriptions in the STIL form of the hand-off view, for stand-in inputs
of the shift check, and the ports of a netlist that they declare.
"""

import re

PERIOD = 10


def ports(text):
    """Input and output bits of module sangli_mma, from its declarations."""
    module = re.search(r"^\s*module\s+sangli_mma\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit("stil_chains: no module sangli_mma")
    found = {"input": [], "output": []}
    for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                            module.group(1), re.M):
        if high:
            first, last = sorted((int(high), int(low)))
            found[kind] += [f"{name}[{bit}]" for bit in range(first, last + 1)]
        else:
            found[kind].append(name)
    return found["input"], found["output"]


def in_order(names):
    """Names in dictionary order, bus bits by number, as the view lists them."""
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part.lower()
                                           for part in re.split(r"(\d+)", name)])


def group(names):
    quoted = [f'"{name}"' for name in names]
    return " +\n    ".join(" + ".join(quoted[first:first + 6]) for first in range(0, len(quoted), 6))


def write(path, inputs, outputs, chains):
    """chains: {index, flops, polarities, inversion} each, from scan_in[index] to scan_out[index]."""
    scan_ins = [f"scan_in[{chain['index']}]" for chain in chains]
    scan_outs = [f"scan_out[{chain['index']}]" for chain in chains]
    inputs, outputs = in_order(inputs), in_order(outputs)
    lines = ["STIL 1.0;", "", "Header {", '  Title "sangli_mma scan chains";', "}", "", "Signals {"]
    lines += [f'  "{name}" In{" { ScanIn; }" if name in scan_ins else ";"}' for name in inputs]
    lines += [f'  "{name}" Out{" { ScanOut; }" if name in scan_outs else ";"}' for name in outputs]
    lines += ["}", "", "SignalGroups {",
              f"  \"_pi\" = '{group(inputs)}';",
              f"  \"_po\" = '{group(outputs)}';",
              f"  \"_si\" = '{group(scan_ins)}' {{ ScanIn; }}",
              f"  \"_so\" = '{group(scan_outs)}' {{ ScanOut; }}",
              "}", "", "ScanStructures {"]
    for chain in chains:
        index = chain["index"]
        lines += [f'  ScanChain "chain{index}" {{', f"    ScanLength {len(chain['flops'])};",
                  f'    ScanIn "scan_in[{index}]";', f'    ScanOut "scan_out[{index}]";',
                  f"    ScanInversion {chain['inversion']};", '    ScanEnable "scan_en";',
                  '    ScanMasterClock "clk";', "    ScanCells"]
        previous = 0
        for flop, polarity in zip(chain["flops"], chain["polarities"]):
            lines.append(f'      {"! " if polarity != previous else ""}"{flop}"')
            previous = polarity
        lines += ["      ;", "  }"]
    parameters = "#" * len(chains)
    lines += f"""}}

Timing {{
  WaveformTable "scan" {{
    Period '{PERIOD}ns';
    Waveforms {{
      "_pi" {{ 01 {{ '0ns' D/U; }} }}
      "_po" {{ LHX {{ '0ns' X; '{0.4 * PERIOD:g}ns' L/H/X; }} }}
      "clk" {{ P {{ '0ns' D; '{PERIOD / 2:g}ns' U; }} }}
    }}
  }}
}}

Procedures {{
  "load_unload" {{
    W "scan";
    C {{
      "test_mode" = 1;
      "scan_en" = 1;
      "clk" = 0;
    }}
    Shift {{
      V {{ "_si" = {parameters}; "_so" = {parameters}; "clk" = P; }}
    }}
  }}
  "capture" {{
    W "scan";
    C {{
      "test_mode" = 1;
      "scan_en" = 0;
      "clk" = 0;
    }}
    V {{ "clk" = P; }}
  }}
}}

MacroDefs {{
  "test_setup" {{
    Ann {{* test_mode is held at 1 through the whole test: the test clock mux then clocks the ring domain from clk *}}
    W "scan";
    V {{
      "test_mode" = 1;
      "scan_en" = 0;
      "clk" = 0;
    }}
  }}
}}""".splitlines()
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")
