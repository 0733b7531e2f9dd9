# ============================================================================
# mutate.py : command line and text edits of the mutant scripts
# ============================================================================
"""Command line and text edits shared by the mutant scripts."""

import argparse
import shutil
import sys
from pathlib import Path


def parser(description):
    """--list and NAME SOURCE COPY; a script adds its own options."""
    parser = argparse.ArgumentParser(description=description, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("name", nargs="?")
    parser.add_argument("source", nargs="?", type=Path)
    parser.add_argument("copy", nargs="?", type=Path)
    return parser


def replace_once(path, old, new):
    """How often the file holds old; it is replaced only where that is once."""
    text = path.read_text()
    found = text.count(old)
    if found == 1:
        path.write_text(text.replace(old, new))
    return found


def write_copy(parser, arguments, apply):
    """Copy SOURCE to COPY and apply NAME; the exit code.

    apply(name, copy) raises ValueError for a mutant it cannot apply.
    """
    if not (arguments.name and arguments.source and arguments.copy):
        parser.error("NAME, SOURCE and COPY are needed")

    if arguments.copy.exists():
        shutil.rmtree(arguments.copy)
    shutil.copytree(arguments.source, arguments.copy)
    try:
        apply(arguments.name, arguments.copy)
    except ValueError as error:
        print(f"{parser.prog}: {arguments.name}: {error}", file=sys.stderr)
        return 1
    return 0
