# ============================================================================
# rst.py  Simple tables and inputs of the datasheet table generators
# ============================================================================
import argparse
import os
import sys
import textwrap
import traceback
from pathlib import Path


class Missing(Exception):
    pass


parsed = None


def arguments(description, tables=None, extra=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("build", nargs="?", default="build", help="build folder (default build)")
    parser.add_argument("--run", default="RUN", help="run named in the caption")
    parser.add_argument("--out", help="file for the table, written only when the table is complete")
    if tables:
        parser.add_argument("--table", required=True, choices=tables)
    if extra:
        extra(parser)
    global parsed
    parsed = parser.parse_args()
    return parsed


def need(path, what=None):
    """A path that must exist, or the generator stops with its name"""
    path = Path(path)
    if not path.exists():
        raise Missing(f"{path} does not exist" + (f" ({what})" if what else ""))
    return path


def shown(path, build):
    """A path as the datasheet names it, under build/"""
    try:
        return "build/" + str(Path(path).resolve().relative_to(Path(build).resolve()))
    except ValueError:
        return str(path)


def lines_of(cell, width):
    text = str(cell)
    if "\n" in text or not width or len(text) <= width:
        return text.split("\n")
    return textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False)


def table(caption, header, rows, generator, sources, wrap=None):
    """A simple reStructuredText table under a caption

    Cells may hold explicit line breaks, and wrap gives the widest text of a
    column before it is wrapped. The first column is not wrapped, because a
    blank first cell continues the row above.
    """
    columns = len(header)
    wrap = wrap or [None] * columns
    header_cells = [lines_of(cell, None) for cell in header]
    body = []
    for row in rows:
        if len(row) != columns:
            raise ValueError(f"row of {len(row)} cells in a table of {columns}: {row}")
        cells = [lines_of(cell, None if index == 0 else wrap[index]) for index, cell in enumerate(row)]
        if not cells[0][0]:
            raise ValueError(f"row without a first cell: {row}")
        body.append(cells)
    widths = [max(len(line) for cells in [header_cells] + body for line in cells[index])
              for index in range(columns)]
    widths = [max(width, 1) for width in widths]
    rule = "   " + " ".join("=" * width for width in widths)

    def block(cells):
        height = max(len(lines) for lines in cells)
        out = []
        for number in range(height):
            parts = [(cells[index][number] if number < len(cells[index]) else "").ljust(widths[index])
                     for index in range(columns)]
            out.append(("   " + " ".join(parts)).rstrip())
        return out

    text = [f".. table:: {caption}", "", rule] + block(header_cells) + [rule]
    for cells in body:
        text += block(cells)
    text += [rule, "", f".. Written by doc/tables/{generator} from {', '.join(sources)}"]
    return "\n".join(text)


def run(main):
    """Writes the table, or a FAIL line and status 1 when an input is missing

    The status goes out through os._exit, because openroad -python turns
    sys.exit into a traceback.
    """
    name = os.path.basename(sys.argv[0])
    try:
        text = main()
        if parsed and parsed.out:
            Path(parsed.out).write_text(text + "\n")
        else:
            print(text)
        status = 0
    except Missing as missing:
        print(f"{name}: FAIL no table, {missing}", file=sys.stderr)
        status = 1
    except SystemExit as stop:
        status = stop.code if isinstance(stop.code, int) else 1
        if isinstance(stop.code, str):
            print(f"{name}: FAIL no table, {stop.code}", file=sys.stderr)
    except Exception:
        traceback.print_exc()
        print(f"{name}: FAIL no table", file=sys.stderr)
        status = 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
