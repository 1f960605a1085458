#!/usr/bin/env python3
import argparse
import os
import re

TAP_FAULTS = ("Tie", "Overlap", "Loop")


# Every fault of the wiring check must be a tie, overlap or loop on a net
# that a tap joined; anything else, or a fault count that the listed faults
# do not add up to, fails.
def check(log_path, nets_path):
    tapped = {line.split()[2] for line in open(nets_path) if line.startswith("tap ")}
    text = open(log_path).read()
    total = re.findall(r"check_wiring: (\d+) faults", text)
    if len(total) != 1:
        raise SystemExit("wiring: no fault count in %s" % log_path)
    faults = re.findall(r"^(\w+) (\S+) (\w+) \(([-\d.]+), ([-\d.]+)\)$", text, re.M)
    if len(faults) != int(total[0]):
        raise SystemExit("wiring: %s faults counted, %d listed" % (total[0], len(faults)))
    bad = [fault for fault in faults if fault[0] not in TAP_FAULTS or fault[1] not in tapped]
    for fault in faults:
        print("%-8s %-40s %s (%s, %s)%s" % (fault + (" not a tap's" if fault in bad else "",)))
    if bad:
        raise SystemExit("wiring: %d faults that no tap explains" % len(bad))
    print("wiring: %d faults, all ties, overlaps or loops at taps" % len(faults))


def main():
    parser = argparse.ArgumentParser(description="Read the wiring check of the spliced layout")
    parser.add_argument("--log", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--self-test", metavar="DIR")
    args = parser.parse_args()

    if args.self_test:
        os.makedirs(args.self_test, exist_ok=True)
        text = open(args.log).read()
        count = re.search(r"check_wiring: (\d+) faults", text)
        planted = text.replace(count.group(0), "check_wiring: %d faults" % (int(count.group(1)) + 1))
        planted += "\nOpen _planted_net_ Metal2 (1.0, 1.0)\n"
        path = os.path.join(args.self_test, "planted.log")
        with open(path, "w") as handle:
            handle.write(planted)
        try:
            check(path, args.nets)
        except SystemExit:
            print("wiring self-test: PASS, an open on an untapped net fails the check")
            return
        raise SystemExit("wiring self-test: FAIL, the planted open passed")
    check(args.log, args.nets)


if __name__ == "__main__":
    main()
