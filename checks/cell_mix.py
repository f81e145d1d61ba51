"""Whole-design cell mix from the figures of the tile and the top, against the specification's limits."""
import sys

SLVT_LIMIT = 35.0
GATED_LIMIT = 90.0
FIELDS = ("cells", "slvt", "flops", "gated", "macros")


def read_figures(path):
    try:
        with open(path) as handle:
            words = handle.read().split()
    except OSError as error:
        sys.exit(f"cell_mix: FAIL, cannot read {path}: {error}")
    if len(words) != 2 * (len(FIELDS) + 1) or words[0] != "design":
        sys.exit(f"cell_mix: FAIL, cannot parse {path}")
    pairs = dict(zip(words[0::2], words[1::2]))
    try:
        return pairs["design"], {name: int(pairs[name]) for name in FIELDS}
    except (KeyError, ValueError):
        sys.exit(f"cell_mix: FAIL, cannot parse {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_mix.py TILE_FIGURES TOP_FIGURES")
    tile_name, tile = read_figures(sys.argv[1])
    top_name, top = read_figures(sys.argv[2])
    copies = top["macros"]
    if copies == 0:
        sys.exit(f"cell_mix: FAIL, {top_name} places no copy of {tile_name}")

    total = {name: top[name] + copies * tile[name] for name in FIELDS if name != "macros"}
    slvt_share = 100.0 * total["slvt"] / total["cells"]
    gated_share = 100.0 * total["gated"] / total["flops"]
    print(f"{tile_name}: {tile['cells']} cells, {tile['slvt']} SLVT, {tile['flops']} flops, {tile['gated']} gated")
    print(f"{top_name}: {top['cells']} own cells, {top['slvt']} SLVT, {top['flops']} flops, {top['gated']} gated, "
          f"{copies} copies of {tile_name}")

    failures = 0
    verdict = "pass" if slvt_share <= SLVT_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  SLVT share {slvt_share:.1f}% of {total['cells']} cells, limit {SLVT_LIMIT:.0f}%")
    verdict = "pass" if gated_share >= GATED_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  flops behind a clock gate {gated_share:.1f}% of {total['flops']}, limit {GATED_LIMIT:.0f}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
