#!/usr/bin/env bash
# ============================================================================
# install_packages.sh   Distribution packages for the build and checks
# ============================================================================
set -euo pipefail

packages=(make python3 git)
missing=()
for package in "${packages[@]}"; do
  dpkg -s "$package" > /dev/null 2>&1 || missing+=("$package")
done

if [ ${#missing[@]} -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# The EDA tools come with the machine image, not from a registry
for tool in signoff openroad sta yosys verilator klayout; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done
