#!/usr/bin/env python3
import os
import sys


# A copy of one level's inputs to the power breakdown in which the power report is cut
# off in the middle of a line, as a sign-off run stopped while writing would leave it.
def main():
    source, target, level = sys.argv[1:4]
    links = [os.path.join("signoff", level, "report.json"), os.path.join("signoff", level, "activity"),
             os.path.join(level, "final.v"), os.path.join(level, "final.def")]
    for path in links:
        os.makedirs(os.path.dirname(os.path.join(target, path)), exist_ok=True)
        if os.path.lexists(os.path.join(target, path)):
            os.remove(os.path.join(target, path))
        os.symlink(os.path.abspath(os.path.join(source, path)), os.path.join(target, path))

    report = os.path.join("signoff", level, "power", "instances.tsv")
    with open(os.path.join(source, report)) as handle:
        text = handle.read()
    cut = text.index("\t", len(text) // 2)
    os.makedirs(os.path.dirname(os.path.join(target, report)), exist_ok=True)
    with open(os.path.join(target, report), "w") as handle:
        handle.write(text[:cut])
    print(f"{report} cut at byte {cut} of {len(text)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
