import os
import re

from openroad import Design, Tech

build = os.environ["CHANNEL_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/6_final.odb")
block = design.getBlock()


# ANTENNA FIGURES OF EACH PIN
# The top's antenna repair and the sign-off's antenna check judge a partition pin only by the figures of its
# abstract. A pin's gate area is that of every input that its net reaches inside the partition, and its
# diffusion that of the diodes and the driver on the net, in um2 as the cells' LEF gives them.
def net_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        model = mterm.getDefaultAntennaModel()
        if iterm.isInputSignal() and model:
            gate += sum(area for area, _ in model.getGateArea())
    return gate, diffusion


figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        raise SystemExit(f"abstract: pin {bterm.getName()} has no net")
    gate, diffusion = net_areas(net)
    # Every input carries its own diode, and every output its driver.
    if diffusion <= 0:
        raise SystemExit(f"abstract: pin {bterm.getName()} has no diffusion on its net")
    figures[bterm.getName()] = (bterm.getIoType(), gate, diffusion)

# ABSTRACT
# The figures go after each pin's USE line, with the layer of the pin's own shapes.
shapes = open(f"{build}/views/rpk_channel_shapes.lef").read().splitlines()
out = []
pin = None
pending = None
written = set()
for line in shapes:
    found = re.match(r"^\s*PIN (\S+)\s*$", line)
    if found:
        pin = found.group(1)
    if pin in figures and re.match(r"^\s*USE \S+ ;$", line):
        out.append(line)
        pending = pin
        continue
    found = re.match(r"^\s*LAYER (\S+) ;$", line)
    if pending and found:
        direction, gate, diffusion = figures[pending]
        index = next(index for index in range(len(out) - 1, -1, -1) if re.match(r"^\s*USE \S+ ;$", out[index]))
        lines = [f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {found.group(1)} ;"]
        if gate > 0:
            lines += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.4f} LAYER {found.group(1)} ;"]
        out[index + 1:index + 1] = lines
        written.add(pending)
        pending = None
    if re.match(r"^\s*END (\S+)\s*$", line) and pin and line.strip() == f"END {pin}":
        pin = None
    out.append(line)

missing = sorted(set(figures) - written)
if missing:
    raise SystemExit(f"abstract: no antenna figures written for {' '.join(missing)}")
open(f"{build}/views/rpk_channel.lef", "w").write("\n".join(out) + "\n")
inputs = [figure for figure in figures.values() if figure[0] == "INPUT"]
print(f"abstract: antenna figures on {len(figures)} pins; inputs with gate area {sum(1 for f in inputs if f[1] > 0)} "
      f"of {len(inputs)}, least input diffusion {min(f[2] for f in inputs):.4f} um2")
