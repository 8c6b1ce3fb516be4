import sys

info_path, prefix, target = sys.argv[1], sys.argv[2], float(sys.argv[3])

lines = {}
source = None
with open(info_path) as info:
    for text in info:
        text = text.strip()
        if text.startswith("SF:"):
            source = text[3:]
        elif text.startswith("DA:") and source is not None and prefix in source:
            number, count = text[3:].split(",")[:2]
            key = (source, int(number))
            lines[key] = lines.get(key, 0) + int(count)
        elif text == "end_of_record":
            source = None

if not lines:
    print(f"no coverage lines found for {prefix}")
    sys.exit(1)

files = {}
for (source, _), count in lines.items():
    total, hit = files.get(source, (0, 0))
    files[source] = (total + 1, hit + (count > 0))
for source in sorted(files):
    total, hit = files[source]
    print(f"{100.0 * hit / total:6.1f}%  {hit:5d} of {total:5d}  {source}")

hit = sum(1 for count in lines.values() if count > 0)
percent = 100.0 * hit / len(lines)
print(f"line coverage {percent:.1f}% of {len(lines)} lines under {prefix}, target {target:.0f}%")
sys.exit(0 if percent >= target else 1)
