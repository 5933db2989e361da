# The block's power sources in its sign-off configuration against those the power grid stage wrote
#
# python3 flow/top/check_sources.py SIGNOFF.toml POWER_SOURCES.toml

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("sources", {})


def main():
    configured = sources(sys.argv[1])
    written = sources(sys.argv[2])
    faults = []
    for net in sorted(set(configured) | set(written)):
        have = configured.get(net, [])
        want = written.get(net, [])
        if have != want:
            faults.append(f"{net}: {len(have)} points in {sys.argv[1]}, {len(want)} from the grid, "
                          f"{len([point for point in have if point not in want])} of them not on it")
    for fault in faults:
        print(f"check_sources: {fault}")
    if faults:
        return 1
    print(f"check_sources: {', '.join(f'{net} {len(points)}' for net, points in sorted(written.items()))} points agree")
    return 0


sys.exit(main())
