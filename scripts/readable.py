# Inputs of the own checks, which must fail on one that cannot be read, and
# the summary that each check ends with

import os


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CannotRun(f"cannot read the {what} {path}: {error.strerror}")


def write_summary(folder, lines, failed):
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "summary.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    return 1 if failed else 0
