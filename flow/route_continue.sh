#!/bin/bash
# Runs flow/route_continue.tcl on IN_DB until it writes OUT_DB, each attempt
# in a fresh process. An attempt that exits with status 3 has removed the
# wires of one net whose pin the router could not reach (DRT-1231) and
# written RETRY_DB, and the next attempt starts from that. At most
# ROUTE_ATTEMPTS attempts (20) are made; any other failure ends the stage.
# Usage: route_continue.sh NAME IN_DB OUT_DB, with NUM_THREADS,
# ROUTE_END_ITER, REPORT_DIR and OPENROAD in the environment.
set -u
name=$1
in_db=$2
out_db=$3
retry_db=${out_db%.odb}_retry.odb
attempts=${ROUTE_ATTEMPTS:-20}
rm -f "$retry_db" "$out_db"
for attempt in $(seq 1 "$attempts"); do
  echo "route_continue.sh: $name, attempt $attempt from $in_db"
  ROUTE_NAME=$name IN_DB=$in_db OUT_DB=$out_db RETRY_DB=$retry_db \
    ${OPENROAD:-openroad} -exit -no_splash -no_init flow/route_continue.tcl
  status=$?
  if [ $status -eq 0 ]; then
    if [ ! -s "$out_db" ]; then
      echo "route_continue.sh: $name, the tool ended without writing $out_db"
      exit 1
    fi
    rm -f "$retry_db"
    exit 0
  fi
  if [ $status -ne 3 ] || [ ! -s "$retry_db" ]; then
    echo "route_continue.sh: $name, attempt $attempt failed with status $status"
    exit 1
  fi
  in_db=$retry_db.in
  mv "$retry_db" "$in_db"
done
echo "route_continue.sh: $name, no route after $attempts attempts"
exit 1
