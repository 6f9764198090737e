import difflib
import re
from pathlib import Path


class DocError(Exception):
    pass


def is_underline(line, title):
    return bool(title.strip()) and re.fullmatch(r"([=\-~^\"'`#*+])\1*", line) is not None and len(line) >= len(title)


def section_span(lines, title):
    """Lines of a section's body: from below its underline to the next heading."""
    starts = [index for index in range(len(lines) - 1)
              if lines[index] == title and is_underline(lines[index + 1], lines[index])]
    if len(starts) != 1:
        raise DocError(f"found {len(starts)} sections named '{title}'")
    start = starts[0] + 2
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if is_underline(lines[index + 1], lines[index]) and not lines[index].startswith(" "):
            end = index
            break
    return start, end


def body(lines, start, end):
    return "\n".join(lines[start:end]).strip("\n") + "\n"


def replace_section(path, title, text):
    lines = Path(path).read_text().split("\n")
    start, end = section_span(lines, title)
    tail = [""] if end < len(lines) else []
    lines[start:end] = [""] + text.rstrip("\n").split("\n") + tail
    Path(path).write_text("\n".join(lines))


def compare_section(path, title, text):
    if not Path(path).is_file():
        raise DocError(f"missing document {path}")
    lines = Path(path).read_text().split("\n")
    start, end = section_span(lines, title)
    current = body(lines, start, end)
    if current != text:
        diff = list(difflib.unified_diff(current.splitlines(), text.splitlines(), "document", "layout", lineterm="", n=0))
        changed = sum(1 for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---"))
        shown = "\n".join(diff[2:12])
        raise DocError(f"section '{title}' of {path} differs from the layout in {changed} lines; first:\n{shown}")
