"""Copy of the RTL with one text replaced: mutate_rtl.py RTL_DIR OUT_DIR FILE OLD NEW

OLD must occur exactly once in FILE, so that a change of the RTL stops the
test instead of leaving the copy unchanged.
"""

import os
import shutil
import sys

source, out, name, old, new = sys.argv[1:6]
old = old.replace("\\n", "\n")
new = new.replace("\\n", "\n")
if os.path.exists(out):
    shutil.rmtree(out)
shutil.copytree(source, out)
path = os.path.join(out, name)
with open(path) as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"mutate_rtl: {name} holds {text.count(old)} copies of {old!r}, not one")
with open(path, "w") as handle:
    handle.write(text.replace(old, new))
print(f"mutate_rtl: {name}: {old.strip()!r} -> {new.strip()!r}")
