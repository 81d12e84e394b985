#!/bin/sh
# usage: stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so make reruns a stage on content, not dates
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
