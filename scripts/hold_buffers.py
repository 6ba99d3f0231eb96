# usage: python3 scripts/hold_buffers.py LISTING REPORT LIMIT
import sys

if len(sys.argv) != 4:
    sys.exit("usage: hold_buffers.py LISTING REPORT LIMIT")
listing_path, report_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])

stages = {"tree": "after the tree", "route": "after global route", "eco": "ECO stage"}
kinds = {
    "sram_only": "SRAM data pins only",
    "sram_logic": "SRAM data pins and logic",
    "scan_only": "scan inputs only",
    "scan_logic": "scan inputs and logic",
    "data": "flip-flop data pins",
    "port": "output ports",
    "logic": "logic cells only",
    "none": "no load",
}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# the listing of scripts/hold_buffers.tcl
databases = {}
counts = {(kind, stage): 0 for kind in kinds for stage in stages}
spares = dict.fromkeys(stages, 0)
gone = dict.fromkeys(stages, 0)
try:
    listing = open(listing_path)
except OSError as error:
    fail(f"no listing: {error}")
with listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "database" and fields[2].isdigit():
            databases[fields[1]] = (int(fields[2]), fields[3])
        elif len(fields) == 5 and fields[0] == "buffer" and fields[2] in stages and fields[3] in kinds \
                and fields[4] in ("0", "1"):
            counts[fields[3], fields[2]] += 1
            spares[fields[2]] += int(fields[4])
        elif len(fields) == 3 and fields[0] == "gone" and fields[2] in stages:
            gone[fields[2]] += 1
        else:
            fail(f"{listing_path}:{number}: line not understood: {line.strip()}")

if sorted(databases) != ["final", "route", "tree"]:
    fail(f"{listing_path} names the databases {sorted(databases)}, not tree, route and final")
by_stage = {stage: sum(counts[kind, stage] for kind in kinds) for stage in stages}
total = sum(by_stage.values())
if total != databases["final"][0]:
    fail(f"{total} hold buffers classified against {databases['final'][0]} in the final database")
if not total:
    fail(f"no hold buffer in {databases['final'][1]}")

# report
width = max(len(text) for text in kinds.values())
lines = [f"hold buffers of {databases['final'][1]}",
         "by the stage that added them and the pins that each buffer's chain of hold buffers ends on", ""]
columns = {stage: max(7, len(text)) for stage, text in stages.items()}
heading = f"{'chain ends on':<{width}}" + "".join(f"  {text:>{columns[stage]}}" for stage, text in stages.items()) \
    + f"  {'total':>6}"
lines.append(heading)
for kind, text in kinds.items():
    row = [counts[kind, stage] for stage in stages]
    if kind in ("port", "none") and not sum(row):
        continue
    lines.append(f"{text:<{width}}" + "".join(f"  {value:>{columns[stage]},}" for value, stage in zip(row, stages)) + f"  {sum(row):>6,}")
lines.append(f"{'total':<{width}}" + "".join(f"  {by_stage[stage]:>{columns[stage]},}" for stage in stages) + f"  {total:>6,}")
lines.append("")
scan = sum(counts[kind, stage] for kind in ("scan_only", "scan_logic") for stage in stages)
lines.append(f"hold buffers whose chain reaches a scan input: {scan:,}, of which {sum(spares.values()):,} reach a spare flop's")
lines.append(f"hold buffers of the tree and global route databases gone from the final one: "
             f"{gone['tree']:,} and {gone['route']:,}")
if total > limit:
    lines.append(f"FAIL: {total} hold buffers against at most {limit}")
else:
    lines.append(f"PASS: {total} hold buffers against at most {limit}")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if total > limit:
    sys.exit(1)
