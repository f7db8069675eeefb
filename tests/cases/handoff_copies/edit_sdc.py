#!/usr/bin/env python3
"""Copy an SDC with the book-change input budget raised by 1 ps."""

import sys

source, target = sys.argv[1:]
text = open(source).read()
edited = text.replace("-max 285 ", "-max 286 ", 1)
if edited == text:
    sys.exit("edit_sdc: no book-change budget found")
open(target, "w").write(edited)
