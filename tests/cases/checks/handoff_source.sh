#!/bin/sh
set -e
rm -rf "$1"
mkdir -p "$1"
cd "$1"

# one commit of two files
git init -q
printf 'module source_case;\nendmodule\n' > source_case.v
printf 'first\n' > notes.txt
git add source_case.v notes.txt
git -c user.name=selftest -c user.email=selftest@localhost commit -q -m "source case"
