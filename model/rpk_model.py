#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bridge  # noqa: E402
from channel import WRITE_EFFECT, Channel  # noqa: E402
from files import read_channel_stimulus, read_top_dump  # noqa: E402
from top import TopModel  # noqa: E402


def run_channel(stimulus, taps):
    writes = [(cycle + WRITE_EFFECT, register, data) for cycle, register, data in stimulus.writes]
    channel = Channel(taps, stimulus.adc, writes)
    outputs = [channel.step(cycle, stimulus.enable[cycle]) for cycle in range(len(stimulus.adc))]
    return channel, outputs


def run_top(dump, taps):
    operations = bridge.operations(dump.writes, dump.reads)
    return TopModel(taps, dump.adc, dump.ready, operations).run()


def show(values):
    return "|".join("%x" % value for value in sorted(values)) if values else "x"


def write_channel(path, channel, outputs, reads):
    with open(path, "w") as handle:
        for cycle, codes in enumerate(outputs):
            if codes is None:
                handle.write("%x 0 x x x x\n" % cycle)
            else:
                handle.write("%x 1 %x %x %x %x\n" % ((cycle,) + codes))
        for cycle, register in reads:
            handle.write("R %x %x %s\n" % (cycle, register, show(channel.read(cycle, register))))


def write_top(path, model, dump):
    with open(path, "w") as handle:
        for cycle, data, last in model.delivered:
            handle.write("D %x %016x %x\n" % (cycle, data, last))
        for write in dump.writes:
            handle.write("AW %x %x %x\n" % (write[0], write[1], bridge.write_response(model, write)))
        for read in dump.reads:
            response, values = bridge.read_expectation(model, read)
            handle.write("AR %x %x %x %s\n" % (read[0], read[1], response, show(values or set())))


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of Sandhill-RPK")
    parser.add_argument("level", choices=("channel", "top"))
    parser.add_argument("input", help="channel stimulus, or a top dump holding the stimulus it applied")
    parser.add_argument("--taps", type=int, default=9, choices=range(7, 12), help="HB_COEFFS")
    parser.add_argument("--output", default="-")
    args = parser.parse_args()
    output = "/dev/stdout" if args.output == "-" else args.output

    if args.level == "channel":
        stimulus = read_channel_stimulus(args.input)
        channel, outputs = run_channel(stimulus, args.taps)
        write_channel(output, channel, outputs, stimulus.reads)
    else:
        dump = read_top_dump(args.input)
        model = run_top(dump, args.taps)
        write_top(output, model, dump)


if __name__ == "__main__":
    main()
