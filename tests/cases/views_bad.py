import os
import sys

PIN = "fab_req_in_valid"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_bad.py VIEWS_DIR OUT_DIR TOP")
    views, out, top = sys.argv[1:4]
    os.makedirs(out)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(out, name))

    # Constraints cut halfway through a command
    sdc = f"{top}.func.SS.sdc"
    with open(os.path.join(views, sdc)) as handle:
        text = handle.read()
    cut = len(text) // 2
    while text[cut - 1] == "\n":
        cut -= 1
    os.remove(os.path.join(out, sdc))
    with open(os.path.join(out, sdc), "w") as handle:
        handle.write(text[:cut])
    print(f"{sdc} cut at {cut} of {len(text)} characters: ...{text[cut - 40:cut]}")

    # Timing model without one scalar pin's group
    lib = f"{top}.func.SS.lib"
    with open(os.path.join(views, lib)) as handle:
        text = handle.read()
    start = text.find(f'pin("{PIN}")')
    if start < 0:
        sys.exit(f"{PIN} is not in {lib}")
    start = text.rfind("\n", 0, start) + 1
    depth = 0
    end = text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    end = text.index("\n", end) + 1
    os.remove(os.path.join(out, lib))
    with open(os.path.join(out, lib), "w") as handle:
        handle.write(text[:start] + text[end:])
    print(f"{lib} without pin {PIN} ({end - start} characters)")


if __name__ == "__main__":
    main()
