import re
import sys

# copy a SPEF with every net whose name matches a pattern scaled in resistance and capacitance
source, target, pattern, factor = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), float(sys.argv[4])
names = {}
chosen = set()
scaled = 0
section = ""
inside = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        words = line.split()
        if section == "map" and words and words[0].startswith("*") and words[0][1:].isdigit():
            if pattern.search(words[1].replace("\\", "")):
                chosen.add(words[0])
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET "):
            section = ""
            inside = words[1] in chosen
            if inside:
                words[2] = repr(float(words[2]) * factor)
                line = " ".join(words) + "\n"
        elif inside and line.startswith(("*CAP", "*RES")):
            section = "values"
        elif inside and line.startswith(("*CONN", "*END")):
            section = ""
            inside = inside and not line.startswith("*END")
        elif inside and section == "values" and words and words[0].isdigit():
            words[-1] = repr(float(words[-1]) * factor)
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)
print(f"{len(chosen)} nets, {scaled} values scaled")
