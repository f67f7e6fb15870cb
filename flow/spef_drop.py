import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    kept = 0
    removed = 0
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                elif fields and fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_drop: unparsed line: {line.strip()}")
                name = names.get(fields[1], plain(fields[1]))
                skipping = name in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if skipping:
        sys.exit("spef_drop: the last net has no *END")
    if not kept:
        sys.exit(f"spef_drop: no net of {args.spef} kept")
    print(f"spef_drop: {removed} of {len(dropped)} changed nets dropped, {kept} nets kept")


if __name__ == "__main__":
    main()
