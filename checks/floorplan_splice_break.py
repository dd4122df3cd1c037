import re
import sys
from pathlib import Path

# A copy of a routed DEF whose scan mux in front of a spliced flop selects
# on test_mode instead of scan_en.
source, target, mux = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
text = Path(source).read_text()
pin = f"( {mux} S )"
if text.count(pin) != 1:
    sys.exit(f"{source}: {pin} found {text.count(pin)} times")
text = text.replace(pin + " ", "").replace(" " + pin, "")
test_mode = re.search(r"^    - test_mode \( PIN test_mode \)", text, re.M)
if test_mode is None:
    sys.exit(f"{source}: no net test_mode")
text = text[:test_mode.end()] + f" {pin}" + text[test_mode.end():]
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"{target}: {mux}/S moved to test_mode")
