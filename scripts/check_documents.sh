#!/usr/bin/env bash
# Fails on a marker left unfilled in a document that goes to the chip, such as @POWER@.
set -uo pipefail
cd "$(dirname "$0")/.."

documents=(README.md doc/*.rst views/README.rst runs/*.rst)
for document in "${documents[@]}"; do
    if [ ! -f "$document" ]; then
        echo "FAIL  documents: $document is missing"
        exit 1
    fi
done
if grep -nE '@[A-Z][A-Z0-9_]*@' "${documents[@]}"; then
    echo "FAIL  documents: unfilled markers above"
    exit 1
fi
echo "PASS  documents: ${#documents[@]} files, no unfilled marker"
