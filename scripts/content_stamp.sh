#!/usr/bin/env bash
# Usage: content_stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files differs from the last call,
# and prints its path, so that make rebuilds on a changed content, never on a
# newer date alone. A missing input changes the digest as well.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "${stamp}")"
digest=$( { for file in "$@"; do
  if [ -f "${file}" ]; then
    printf '%s ' "${file}"
    sha256sum < "${file}"
  else
    printf '%s missing\n' "${file}"
  fi
done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "${stamp}" ] || [ "$(cat "${stamp}")" != "${digest}" ]; then
  echo "${digest}" > "${stamp}"
fi
echo "${stamp}"
