#!/usr/bin/env python3
"""Compare the change that a revision patch makes, on an earlier release and on the working tree.

Each side is the release's (or the working tree's) files with that side's patch applied at fuzz 0.
For every file that either patch touches, the lines removed and added between the unpatched and the
patched file are listed hunk by hunk, without line numbers or context, and both lists must be equal,
or equal but for the indentation of their lines, or, where a line that the patch changes was itself
reworded on the working tree, equal in the words that each hunk removes and adds within its lines.
"""
import argparse
import difflib
import subprocess
import sys
import tempfile
from pathlib import Path


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        print(f"FAIL {' '.join(command)}: {result.stdout.strip()} {result.stderr.strip()}")
        sys.exit(1)
    return result.stdout


def touched(patch_text):
    files = []
    for line in patch_text.splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            if name.startswith("b/"):
                name = name[2:]
            files.append(name)
    if not files:
        print("FAIL the patch names no file")
        sys.exit(1)
    return files


def tree(ref, destination):
    if ref == "WORKTREE":
        listing = run(["git", "ls-files", "-z"]).split("\0")
        for name in filter(None, listing):
            source = Path(name)
            if source.is_file():
                target = destination / name
                target.parent.mkdir(parents=True, exist_ok=True)
                target.write_bytes(source.read_bytes())
    else:
        archive = subprocess.run(["git", "archive", ref], capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", str(destination)], input=archive, check=True)


def changes(before, after):
    hunks = []
    matcher = difflib.SequenceMatcher(a=before, b=after, autojunk=False)
    for tag, a_start, a_end, b_start, b_end in matcher.get_opcodes():
        if tag != "equal":
            hunks.append((tuple(before[a_start:a_end]), tuple(after[b_start:b_end])))
    return hunks


def unindented(change):
    return [(tuple(line.strip() for line in removed), tuple(line.strip() for line in added)) for removed, added in change]


def words(lines):
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        tokens.append("\n")
    return tokens


def word_edits(change):
    """Each hunk's edit as the runs of words that it removes and adds, without the words it keeps."""
    edits = []
    for removed, added in change:
        before, after = words(removed), words(added)
        matcher = difflib.SequenceMatcher(a=before, b=after, autojunk=False)
        edits.append(tuple((tuple(before[a0:a1]), tuple(after[b0:b1]))
                           for tag, a0, a1, b0, b1 in matcher.get_opcodes() if tag != "equal"))
    return edits


def side(ref, patch_text, work):
    base = work / "base"
    patched = work / "patched"
    base.mkdir()
    tree(ref, base)
    run(["cp", "-a", str(base), str(patched)])
    run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-d", str(patched)], input=patch_text)
    return base, patched


def read_lines(path):
    return path.read_text().splitlines() if path.is_file() else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-ref", required=True, help="commit of the earlier release")
    parser.add_argument("--patch", required=True, help="patch path, as committed at both sides")
    parser.add_argument("--new-patch", help="the working tree's patch, when it stands elsewhere")
    args = parser.parse_args()

    old_patch = run(["git", "show", f"{args.old_ref}:{args.patch}"])
    new_patch = Path(args.new_patch or args.patch).read_text()
    files = sorted(set(touched(old_patch)) | set(touched(new_patch)))

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        old_work = Path(folder) / "old"
        new_work = Path(folder) / "new"
        old_work.mkdir()
        new_work.mkdir()
        old_base, old_patched = side(args.old_ref, old_patch, old_work)
        new_base, new_patched = side("WORKTREE", new_patch, new_work)
        for name in files:
            old_change = changes(read_lines(old_base / name), read_lines(old_patched / name))
            new_change = changes(read_lines(new_base / name), read_lines(new_patched / name))
            count = sum(len(removed) + len(added) for removed, added in old_change)
            if old_change == new_change:
                print(f"PASS {name}: {len(old_change)} hunks, {count} lines changed, the same at both")
                continue
            # a gate takes the hold multiplexer's if away, so a line that the patch adds can sit one level out
            if unindented(old_change) == unindented(new_change):
                print(f"PASS {name}: {len(old_change)} hunks, {count} lines changed, the same at both but for indentation")
                continue
            # a line that the patch changes may have been reworded since; the patch's own words must be the same
            if len(old_change) == len(new_change) and word_edits(old_change) == word_edits(new_change):
                print(f"PASS {name}: {len(old_change)} hunks, {count} lines changed, the same words removed and added "
                      "at both, in lines worded differently in the working tree")
                continue
            failed += 1
            print(f"FAIL {name}: the change differs")
            for removed, added in old_change:
                if (removed, added) not in new_change:
                    print(f"  only at {args.old_ref}: -{list(removed)[:2]} +{list(added)[:2]}")
            for removed, added in new_change:
                if (removed, added) not in old_change:
                    print(f"  only in the working tree: -{list(removed)[:2]} +{list(added)[:2]}")
    print(f"patch change: {'FAIL' if failed else 'PASS'} ({len(files)} files, {failed} differ)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
