"""Activity with every cell of the ring taken out, so its pins have none."""
# expect: pins without activity \(u_ring [0-9]+\)
import re
import sys

DROPPED = re.compile(r"^\s*\(INSTANCE u_ring\\\.")


def depth_change(line):
    line = line.replace("\\(", "").replace("\\)", "")
    return line.count("(") - line.count(")")


def main():
    source, target = sys.argv[1:3]
    dropped = 0
    skipping = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if skipping:
                skipping += depth_change(line)
                continue
            if DROPPED.match(line):
                dropped += 1
                skipping = depth_change(line)
                continue
            writer.write(line)
    if dropped == 0:
        sys.exit("no ring instance in the activity")
    print(f"{dropped} ring instances taken out")


if __name__ == "__main__":
    main()
