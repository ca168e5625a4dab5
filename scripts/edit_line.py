#!/usr/bin/env python3
# ==============================================================================
# edit_line.py
# Copy of a source file with one text replaced on one line
# ==============================================================================
#
# ORIGINAL=TEXT MUTATED=TEXT edit_line.py SOURCE LINE TARGET
#
# Writes TARGET as SOURCE with the first ORIGINAL on line LINE replaced by
# MUTATED, both taken without their outer spaces. Exits nonzero, writing
# nothing, when that line no longer holds ORIGINAL. The mutant proofs and the
# bench faults make their edited RTL with it.

import os
import sys

source, line, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
original = os.environ["ORIGINAL"].strip()
mutated = os.environ["MUTATED"].strip()
lines = open(source).read().split("\n")
if line < 1 or line > len(lines) or original not in lines[line - 1]:
    sys.exit(f"{source}:{line} no longer holds '{original}'")
lines[line - 1] = lines[line - 1].replace(original, mutated, 1)
open(target, "w").write("\n".join(lines))
