#!/bin/sh
# Prints the path of a stage's stamp, rewritten only when the content of the stage's inputs has changed.
# A missing input prints a path that no rule makes, so that make stops on it.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
if ! sum=$(cat "$@" | sha256sum) || ! ls "$@" > /dev/null 2>&1; then
  echo "missing-input-of-$(basename "$stamp")"
  exit 0
fi
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
echo "$stamp"
