# Sourced by the simulation runners. A stop kills every process below the
# runner and exits non-zero. The tree is walked because timeout gives each
# model a process group of its own, and long steps run in the background
# (interruptible) because bash takes a trap only between foreground commands.
descendants() {
  local child
  for child in $(pgrep -P "$1"); do
    [ "$child" = "$BASHPID" ] && continue
    echo "$child"
    descendants "$child"
  done
}

stop() {
  trap '' INT TERM HUP
  local pids
  for _ in 1 2 3 4 5 6; do
    pids=$(descendants $$)
    [ -n "$pids" ] || break
    kill -TERM $pids 2> /dev/null
    sleep 0.5
  done
  pids=$(descendants $$)
  [ -z "$pids" ] || kill -KILL $pids 2> /dev/null
  echo "FAIL: $(basename "$0") interrupted" >&"$console"
  exit "$1"
}

interruptible() {
  "$@" &
  wait $!
}

# The message goes to the output the script was started with, since a
# step's own log is open while the script waits for it.
exec {console}>&1
trap 'stop 129' HUP
trap 'stop 130' INT
trap 'stop 143' TERM
