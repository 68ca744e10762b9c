import argparse
import re
import sys


def net_entries(path, wanted):
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if current is None:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    current = [match.group(1).replace("\\", ""), [line]]
                    if line.rstrip().endswith(";"):
                        entries[current[0]] = "".join(current[1])
                        current = None
                continue
            current[1].append(line)
            if line.rstrip().endswith(";"):
                entries[current[0]] = "".join(current[1])
                current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="design with the new connections and the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch design in which the touched nets were routed")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    routed = net_entries(arguments.routed, touched)
    missing = sorted(touched - set(routed))
    unrouted = sorted(n for n, text in routed.items() if "ROUTED" not in text and len(re.findall(r"\(", text)) > 1)
    if unrouted:
        sys.exit(f"splice_routes: {len(unrouted)} touched nets have no wiring, first {unrouted[:5]}")

    replaced = 0
    inside = False
    skipping = False
    with open(arguments.patched) as source, open(arguments.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if inside:
                match = re.match(r"\s*- (\S+)", line)
                name = match.group(1).replace("\\", "") if match else None
                if name in routed:
                    out.write(routed[name])
                    replaced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            out.write(line)
    gone = [n for n in missing]
    print(f"splice_routes: {replaced} nets take their new wiring, {len(gone)} touched nets are gone from the design")
    if replaced + len(gone) != len(touched):
        sys.exit("splice_routes: some routed nets were not found in the patched design")


if __name__ == "__main__":
    main()
