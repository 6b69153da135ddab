import argparse
import json
import sys

SPARE = "spare_"

# The ECO's spare flops stay in their chains, while the file loses their ECO entries and counts them among the
# spares left out of scan again, as the scan stitch of the base layers wrote it.
parser = argparse.ArgumentParser(description="A chain file with a spare flop in a chain that is not listed as an "
                                             "ECO register, for the chain readers to stop on.")
parser.add_argument("chains", help="chain file of an ECO top, with its eco_registers")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.chains) as file:
    data = json.load(file)
entries = data.pop("eco_registers", [])
if not entries:
    sys.exit(f"{args.chains} lists no ECO register, so no spare flop stands in a chain")
for item in data["excluded"]:
    if item["prefix"] == SPARE:
        item["registers"] += len(entries)

with open(args.out, "w") as file:
    json.dump(data, file, indent=1)
for entry in entries:
    print(f"{args.out}: {entry['name']} stands in chain {entry['chain']} after {entry['after']} and is not listed")
