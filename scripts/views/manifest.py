#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--database-commit", required=True)
    parser.add_argument("--commit", required=True, help="commit of the checkout that built the views")
    parser.add_argument("--skip", nargs="*", default=[], help="folders that hold no views")
    parser.add_argument("--copied", nargs="*", default=[], help="files taken unchanged from the database's build")
    return parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = parse_args()
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.database), datetime.timezone.utc)
    lines = [
        "aec hand-off views",
        f"database {args.database}, built at commit {args.database_commit}, written {written:%Y-%m-%d %H:%M} UTC,"
        f" sha256 {digest(args.database)}",
        f"views built at commit {args.commit}",
        "",
        f"{'file':<34} {'bytes':>11}  {'built from':<22} sha256",
    ]
    for root, folders, files in os.walk(args.folder):
        folders[:] = sorted(name for name in folders if os.path.relpath(os.path.join(root, name), args.folder) not in args.skip)
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST":
                continue
            source = args.database_commit if relative in args.copied else f"{args.database_commit}, views {args.commit}"
            lines.append(f"{relative:<34} {os.path.getsize(path):>11}  {source:<22} {digest(path)}")
    with open(os.path.join(args.folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views manifest: {len(lines) - 5} files")


if __name__ == "__main__":
    main()
