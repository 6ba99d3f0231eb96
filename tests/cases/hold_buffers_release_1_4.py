# A listing of the hold buffer count with release 1.4's figures (4,099 after the tree, 1,111 after
# global route, 114 in the ECO stage), on which the limit of 2,700 must fail. The kinds do not
# enter the limit, so every buffer is listed on logic.
# usage: python3 tests/cases/hold_buffers_release_1_4.py OUTPUT
import sys

stages = {"tree": 4099, "route": 1111, "eco": 114}
with open(sys.argv[1], "w") as listing:
    listing.write("database tree 4099 release-1.4/4_cts.odb\n")
    listing.write("database route 5210 release-1.4/5_1_grt.odb\n")
    listing.write("database final 5324 release-1.4/6_final.odb\n")
    number = 0
    for stage, count in stages.items():
        for _ in range(count):
            number += 1
            name = f"eco_hold_buffer{number}" if stage == "eco" else f"hold{number}"
            listing.write(f"buffer {name} {stage} logic 0\n")
