"""Copy a SPEF file with every capacitance scaled by one factor (resistances kept)."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        fields = line.split()
        if not fields:
            out.write(line)
            continue
        head = fields[0]
        if head.startswith("*"):
            if head == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            section = head
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
