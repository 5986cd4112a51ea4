#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import bridge  # noqa: E402
from files import read_channel_dump, read_channel_stimulus, read_top_dump  # noqa: E402
from rpk_model import run_channel, run_top  # noqa: E402

SHOWN = 20


class Mismatches:
    def __init__(self, name):
        self.name = name
        self.items = []
        self.checked = 0

    def check(self, cycle, signal, seen, expected):
        self.checked += 1
        if seen not in expected:
            self.items.append((cycle, signal, seen, expected))

    def report(self):
        for cycle, signal, seen, expected in self.items[:SHOWN]:
            wanted = " or ".join("%x" % value for value in sorted(expected)) if expected else "nothing"
            print("%s: cycle %d %s is %x, model %s" % (self.name, cycle, signal, seen, wanted))
        if len(self.items) > SHOWN:
            print("%s: %d more mismatches" % (self.name, len(self.items) - SHOWN))
        verdict = "FAIL" if self.items or not self.checked else "PASS"
        print("%s: %s, %d checks, %d mismatches" % (self.name, verdict, self.checked, len(self.items)))
        return verdict == "PASS"


# CHANNEL

def compare_channel(stimulus_path, dump_path, taps, name):
    stimulus = read_channel_stimulus(stimulus_path)
    rows = read_channel_dump(dump_path)
    result = Mismatches(name)
    if len(rows) != len(stimulus.adc):
        print("%s: dump has %d cycles, stimulus %d" % (name, len(rows), len(stimulus.adc)))
        return False

    channel, outputs = run_channel(stimulus, taps)
    for cycle, (row, codes) in enumerate(zip(rows, outputs)):
        valid, i4, q4, i2, q2, _ = row
        result.check(cycle, "band_valid", valid, {0 if codes is None else 1})
        if codes is not None and valid:
            for signal, seen, expected in zip(("band_i4", "band_q4", "band_i2", "band_q2"),
                                              (i4, q4, i2, q2), codes):
                result.check(cycle, signal, seen, {expected})

    for cycle, register in stimulus.reads:
        sample = cycle + 2
        if sample < len(rows):
            result.check(sample, "reg_rdata (register %d)" % register, rows[sample][5],
                         channel.read(cycle, register))
    return result.report()


# TOP

def compare_top(dump_path, taps, name):
    dump = read_top_dump(dump_path)
    result = Mismatches(name)
    if not dump.ready:
        print("%s: empty dump" % name)
        return False

    model = run_top(dump, taps)
    for cycle, (valid, last, data) in enumerate(dump.port):
        expected_valid = model.trace["rec_valid"][cycle]
        result.check(cycle, "rec_valid", valid, {expected_valid})
        if valid and expected_valid:
            result.check(cycle, "rec_data", data, {model.trace["rec_data"][cycle]})
            result.check(cycle, "rec_last", last, {model.trace["rec_last"][cycle]})

    seen = [(cycle, data, last) for cycle, (valid, last, data) in enumerate(dump.port)
            if valid and dump.ready[cycle]]
    words = Mismatches(name + " words")
    for position, expected in enumerate(model.delivered):
        if position < len(seen):
            words.check(seen[position][0], "word %d data" % position, seen[position][1], {expected[1]})
            words.check(seen[position][0], "word %d last" % position, seen[position][2], {expected[2]})
    words.check(len(dump.ready), "accepted words", len(seen), {len(model.delivered)})

    for write in dump.writes:
        edge, address = write[0], write[1]
        result.check(edge, "bresp at 0x%04x" % address, write[4], {bridge.write_response(model, write)})
    for read in dump.reads:
        edge, address, data, response = read
        expected_response, values = bridge.read_expectation(model, read)
        result.check(edge, "rresp at 0x%04x" % address, response, {expected_response})
        if values is not None and response == expected_response:
            result.check(edge, "rdata at 0x%04x" % address, data, values)

    print("%s: model delivered %d words, the RTL %d" % (name, len(model.delivered), len(seen)))
    passed = words.report()
    return result.report() and passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("channel", "top"))
    parser.add_argument("dump")
    parser.add_argument("--stimulus", help="channel stimulus")
    parser.add_argument("--taps", type=int, default=9)
    args = parser.parse_args()
    name = os.path.splitext(os.path.basename(args.dump))[0]
    for path in (args.dump, args.stimulus):
        if path is not None and not os.path.isfile(path):
            print("%s: missing %s" % (name, path))
            return 1
    if args.level == "channel" and args.stimulus is None:
        print("%s: no stimulus given" % name)
        return 1
    try:
        if args.level == "channel":
            passed = compare_channel(args.stimulus, args.dump, args.taps, name)
        else:
            passed = compare_top(args.dump, args.taps, name)
    except ValueError as error:
        print("%s: FAIL, %s" % (name, error))
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
