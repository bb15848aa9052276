#!/bin/sh
# Dates each tracked, unmodified file at its last commit, so that the flow's make redoes a
# stage when an input's content changes, not when a checkout is laid anew.
cd "$(dirname "$0")/.." || exit 1
git rev-parse --git-dir > /dev/null 2>&1 || { echo "restore_dates: not a git checkout, dates left as they are" >&2; exit 0; }

modified=$(git status --porcelain --untracked-files=no | cut -c4-)
git log --format='@%ct' --name-only HEAD | awk '/^@/ { time = substr($0, 2); next } NF && !seen[$0]++ { print time " " $0 }' |
while read -r time file; do
  [ -f "$file" ] || continue
  case " $(echo $modified) " in
    *" $file "*) continue ;;
  esac
  touch -d "@$time" "$file"
done
