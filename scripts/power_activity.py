import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
COUNTS = ("T0", "T1", "TX", "TC")


class SaifError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# toggle counts of every net below the scope, keyed by its dotted name as a
# flattened netlist spells it
def read_saif(path, scope):
    text = Path(path).read_text()
    stack = []
    instances = []
    duration = None
    timescale = None
    nets = {}
    stream = tokens(text)
    for token in stream:
        if token == "(":
            keyword = next(stream)
            stack.append(keyword)
            if keyword == "DURATION":
                duration = float(next(stream))
            elif keyword == "TIMESCALE":
                value = next(stream)
                unit = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)?", value)
                if not unit:
                    raise SaifError(f"timescale {value} not understood")
                scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
                if unit.group(2) is None:
                    value = next(stream)
                    timescale = int(unit.group(1)) * scale[value]
                else:
                    timescale = int(unit.group(1)) * scale[unit.group(2)]
            elif keyword == "INSTANCE":
                instances.append(unescape(next(stream)))
            elif keyword == "NET":
                pass
            elif stack[-2:-1] == ["NET"] and len(stack) >= 2:
                counts = {}
                for item in stream:
                    if item == ")":
                        break
                    if item != "(":
                        raise SaifError(f"net {keyword}: unexpected {item}")
                    name = next(stream)
                    counts[name] = int(next(stream))
                    if next(stream) != ")":
                        raise SaifError(f"net {keyword}: count {name} not closed")
                stack.pop()
                missing = [count for count in COUNTS if count not in counts]
                if missing:
                    raise SaifError(f"net {keyword} lacks {', '.join(missing)}")
                nets[(tuple(instances), unescape(keyword))] = counts
        elif token == ")":
            if not stack:
                raise SaifError("unbalanced parentheses")
            if stack.pop() == "INSTANCE":
                instances.pop()
    if stack:
        raise SaifError("file ends inside a group")
    if not duration or timescale is None:
        raise SaifError("no DURATION or TIMESCALE")

    prefix = tuple(part for part in scope.split("/") if part)
    selected = {}
    for (path, name), counts in nets.items():
        if path[: len(prefix)] != prefix:
            continue
        selected[".".join(path[len(prefix):] + (name,))] = counts
    if not selected:
        raise SaifError(f"no net below scope {scope}")
    return selected, duration * timescale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True)
    args = parser.parse_args()

    try:
        nets, duration_ns = read_saif(args.saif, args.scope)
    except (OSError, SaifError, StopIteration, ValueError) as error:
        print(f"power activity: FAIL, {args.saif}: {error or 'file ends early'}", file=sys.stderr)
        return 1

    # an unknown value is counted as low, and its time leaves the duty
    lines = [f"duration_ns {duration_ns:.3f}"]
    toggled = 0
    for name in sorted(nets):
        counts = nets[name]
        known = counts["T0"] + counts["T1"]
        duty = counts["T1"] / known if known else 0.0
        density = counts["TC"] / duration_ns
        toggled += counts["TC"] > 0
        lines.append(f"{name} {density:.6g} {duty:.6g}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"power activity: {len(nets)} nets below {args.scope}, {toggled} toggling, "
          f"{duration_ns / 1e3:.1f} us, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
