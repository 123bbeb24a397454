#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of the given files changes."""
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for name in sys.argv[2:]:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"content_stamp: missing input {name}")
    digest.update(name.encode())
    digest.update(path.read_bytes())
value = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != value:
    stamp.write_text(value)
