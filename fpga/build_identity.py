#!/usr/bin/env python3
"""Write the build identity ROM content of a git work tree's HEAD commit as a $readmemh file."""

import argparse
import subprocess
import sys

WORDS = 512

FLAG_PRESENT = 1 << 0
FLAG_MODIFIED = 1 << 1


class IdentityError(Exception):
    pass


def git(repository, *arguments):
    try:
        result = subprocess.run(["git", "-C", repository, *arguments], capture_output=True, text=True)
    except OSError as problem:
        raise IdentityError(f"cannot run git: {problem}") from None
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        raise IdentityError(f"git {' '.join(arguments)} failed in {repository}: "
                            f"{message[-1] if message else 'status ' + str(result.returncode)}")
    return result.stdout


def identity_words(repository):
    """BUILD_ID0 to BUILD_ID4, BUILD_FLAGS and BUILD_TIME of the HEAD commit."""
    if git(repository, "rev-parse", "--is-inside-work-tree").strip() != "true":
        raise IdentityError(f"{repository} is not inside a git work tree")
    commit = git(repository, "rev-parse", "--verify", "HEAD^{commit}").strip()
    if len(commit) != 40 or any(digit not in "0123456789abcdef" for digit in commit):
        raise IdentityError(f"HEAD of {repository} is not a SHA-1 commit name: {commit!r}")
    time = git(repository, "show", "-s", "--format=%ct", "HEAD").strip()
    if not time.isdigit() or int(time) >= 1 << 32:
        raise IdentityError(f"commit time of HEAD is not 32-bit seconds since 1970: {time!r}")

    # Untracked files count as changes too, since a build reads whatever the file lists name.
    modified = git(repository, "status", "--porcelain").strip() != ""

    words = [int(commit[8 * n:8 * n + 8], 16) for n in range(5)]
    words.append(FLAG_PRESENT | (FLAG_MODIFIED if modified else 0))
    words.append(int(time))
    return commit, modified, int(time), words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repo", default=".", help="git work tree whose HEAD is the identity")
    parser.add_argument("--out", required=True, help="ROM content file to write")
    args = parser.parse_args()
    try:
        commit, modified, time, words = identity_words(args.repo)
    except IdentityError as problem:
        print(f"build identity: FAIL {problem}. The image needs the identity of a commit, so it is "
              "built from a git checkout with its history.", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        for word in words + [0] * (WORDS - len(words)):
            handle.write(f"{word:08x}\n")
    print(f"build identity: commit {commit} modified {int(modified)} time {time}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
