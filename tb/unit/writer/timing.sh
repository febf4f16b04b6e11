#!/usr/bin/env bash
exec env TOP=chunk_writer bash "$(dirname "$0")/../freelist/timing.sh" "$@"
