import sys
from pathlib import Path

# The model package sits at the repository root and the spec-side helpers beside the tests.
for path in (Path(__file__).resolve().parent, Path(__file__).resolve().parents[2]):
    if str(path) in sys.path:
        sys.path.remove(str(path))
    sys.path.insert(0, str(path))
