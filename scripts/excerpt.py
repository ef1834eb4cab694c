#!/usr/bin/env python3
"""Result lines of a make or sign-off log, for the run records."""
import argparse
import re
import sys

# RESULT LINES
VERDICT = re.compile(r"\b(PASS|FAIL|MISS|SIGNOFF)\b")
LEADING_WORD = re.compile(r"^(PASS|FAIL|ERROR|MISS|N/A|pass|fail|error)\s")
PHRASES = re.compile(r"^FIGURE\s|^figures:|^goals:|check failures|own checks|: (passes|fails)\b"
                     r"|^\d+ of \d+ .*\b(failed|differ)\b")
SIGNOFF_HEADER = re.compile(r"^signoff \d\S*: ")
MAKE_ERROR = re.compile(r"^make(\[\d+\])?: \*\*\*")
TABLE_BORDER = re.compile(r"^=+( +=+)+ *$")

# COMMAND LINES
# Installed paths are matched anywhere in the line, so that a result line
# quoting one is left out too.
INSTALLED_PATH = re.compile(r"(^|[\s'\"=:(])/(usr|opt|bin|sbin|etc|lib)/")
ASSIGNMENT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*=")
SHELL_SYNTAX = re.compile(r"(\|\||&&|2>&1|; *exit\b|\$\(|\$\{)")
PROGRAMS = {
    "make", "python", "python3", "perl", "tclsh", "bash", "sh", "env", "exec", "time",
    "rm", "mkdir", "cp", "mv", "ln", "cd", "cat", "echo", "printf", "tee", "touch", "test",
    "sed", "awk", "grep", "head", "tail", "sort", "diff", "cmp", "gzip", "gunzip", "tar",
    "ls", "find", "xargs", "if", "for", "while", "set", "export", "[", "{", "(", "+", "$",
}


class ExcerptError(Exception):
    pass


def is_command(line):
    words = line.split()
    first = words[0] if words else ""
    return (first in PROGRAMS or first.startswith(("/", "./", "../")) or first.endswith((".py", ".sh", ".tcl"))
            or ASSIGNMENT.match(line) is not None or SHELL_SYNTAX.search(line) is not None
            or INSTALLED_PATH.search(line) is not None)


def is_result(line):
    return any(pattern.search(line) for pattern in (VERDICT, LEADING_WORD, PHRASES, SIGNOFF_HEADER, MAKE_ERROR))


def excerpt(lines):
    kept = []
    commands = 0
    continued = False
    borders = 0
    for line in lines:
        line = line.rstrip("\n")
        text = line.strip()

        # A command broken over lines ends in a backslash, and its
        # continuation lines are indented.
        if continued:
            continued = text.endswith("\\")
            commands += 1
            continue

        # A simple table is kept whole, from its top border to its third.
        if TABLE_BORDER.match(text):
            borders = borders + 1 if borders < 3 else 1
            kept.append(line)
            continue
        if 0 < borders < 3 and text:
            kept.append(line)
            continue
        borders = 0

        if is_command(text) or text.endswith("\\") or (line[:1].isspace() and text.startswith(("|", "&", ";"))):
            continued = text.endswith("\\")
            commands += 1
            continue
        if is_result(text):
            kept.append(line)
    return kept, commands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="make or sign-off log")
    parser.add_argument("--out", help="excerpt to write (standard output if left out)")
    args = parser.parse_args()

    try:
        try:
            with open(args.log, errors="replace") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise ExcerptError(f"cannot read {args.log}: {error.strerror}")
        if not any(line.strip() for line in lines):
            raise ExcerptError(f"{args.log} is empty")
        kept, commands = excerpt(lines)
        if not kept:
            raise ExcerptError(f"{args.log}: no result line in {len(lines)} lines")
    except ExcerptError as error:
        print(f"excerpt: FAIL, {error}", file=sys.stderr)
        return 1

    text = "".join(line + "\n" for line in kept)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"excerpt: {len(kept)} of {len(lines)} lines kept, {commands} command lines left out", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
