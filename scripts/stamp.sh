#!/bin/sh
# ==========================================================================
# stamp.sh: content stamps for the build's stages
# ==========================================================================
# stamp.sh fresh STAMP FILES..   exits 0 when STAMP holds the files' hash
# stamp.sh write STAMP FILES..   writes the hash into STAMP

action=$1 stamp=$2
shift 2

# Hash of names and contents
# A missing input gives an empty hash, so the stage always runs.
digest() {
  for file in "$@"; do
    [ -f "$file" ] || { echo missing; return; }
    printf '%s ' "$file"; sha256sum < "$file"
  done | sha256sum | cut -d' ' -f1
}

case $action in
  fresh) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$(digest "$@")" ] ;;
  write)
    hash=$(digest "$@")
    [ "$hash" != missing ] || { echo "stamp.sh: an input of $stamp is missing" >&2; exit 1; }
    mkdir -p "$(dirname "$stamp")" && echo "$hash" > "$stamp" ;;
  *) echo "usage: $0 fresh|write STAMP FILES.." >&2; exit 2 ;;
esac
