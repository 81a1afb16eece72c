#!/bin/sh
# Writes the hand-off views of the routed block into build/views, one corner a session.
set -eu
for corner in slow typ fast; do
  CORNER=$corner VIEWS=build/views openroad -exit -no_splash scripts/write_views.tcl
done
