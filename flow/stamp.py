"""Write a content hash of the given files and settings, touching the stamp only when it changes."""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for item in sys.argv[2:]:
    path = pathlib.Path(item)
    digest.update(item.encode() + b"\0")
    if path.is_file():
        digest.update(path.read_bytes())
    digest.update(b"\0")
text = digest.hexdigest() + "\n"

if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
