from dataclasses import dataclass, field

# CHANNEL STIMULUS
# one line per cycle from cycle 0: adc enable op register data
# op is - (none), W (reg_write) or R (reg_read), numbers in hex


@dataclass
class ChannelStimulus:
    adc: list = field(default_factory=list)
    enable: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)


def read_channel_stimulus(path):
    stimulus = ChannelStimulus()
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError("%s: unparsed line %r" % (path, line.strip()))
            adc, enable, op, register, data = fields
            cycle = len(stimulus.adc)
            stimulus.adc.append(int(adc, 16))
            stimulus.enable.append(int(enable))
            if op == "W":
                stimulus.writes.append((cycle, int(register, 16), int(data, 16)))
            elif op == "R":
                stimulus.reads.append((cycle, int(register, 16)))
            elif op != "-":
                raise ValueError("%s: unknown operation %r" % (path, op))
    return stimulus


# CHANNEL DUMP
# one line per cycle: cycle valid i4 q4 i2 q2 rdata, in hex

def read_channel_dump(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError("%s: unparsed line %r" % (path, line.strip()))
            cycle, valid, i4, q4, i2, q2, rdata = (int(value, 16) for value in fields)
            if cycle != len(rows):
                raise ValueError("%s: cycle %d out of order" % (path, cycle))
            rows.append((valid, i4, q4, i2, q2, rdata))
    return rows


# TOP DUMP
# C cycle adc0 adc1 adc2 adc3 ready valid last data   one per cycle from cycle 0
# AW edge address data strobe response                 a write accepted at a cfg_clk edge
# AR edge address data response                        a read accepted at a cfg_clk edge


@dataclass
class TopDump:
    adc: list = field(default_factory=lambda: [[], [], [], []])
    ready: list = field(default_factory=list)
    port: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)


def read_top_dump(path):
    dump = TopDump()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind, values = fields[0], [int(value, 16) for value in fields[1:]]
            if len(values) != {"C": 9, "AW": 5, "AR": 4}.get(kind, -1):
                raise ValueError("%s: unparsed line %r" % (path, line.strip()))
            if kind == "C":
                cycle, adc0, adc1, adc2, adc3, ready, valid, last, data = values
                if cycle != len(dump.ready):
                    raise ValueError("%s: cycle %d out of order" % (path, cycle))
                for band, value in enumerate((adc0, adc1, adc2, adc3)):
                    dump.adc[band].append(value)
                dump.ready.append(ready)
                dump.port.append((valid, last, data))
            elif kind == "AW":
                dump.writes.append(tuple(values))
            elif kind == "AR":
                dump.reads.append(tuple(values))
    return dump
