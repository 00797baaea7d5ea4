#!/usr/bin/env bash
# Tool presence check

# Fail clearly when a tool of the machine image is missing
for tool in gatesyn laypnr poppy eqcheck signoff; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not on PATH; it belongs to the machine image and cannot be installed here" >&2
    exit 1
  fi
done
echo "ci: tools found: $(gatesyn --version | head -1), $(laypnr -version 2>&1 | head -1), $(poppy --version | head -1), $(eqcheck --version | head -1)"
