#!/bin/sh
# Yosys keeps one yosys-abc running and waits on its prompt, which never
# arrives here. Under another name every ABC run is a process of its own.
exec yosys-abc "$@"
