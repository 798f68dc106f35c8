#!/bin/sh
# Stage stamps by content.
#   stage.sh need  NAME FILES...  rewrites BUILD/NAME.stamp when the content of FILES differs from the record of the
#                                 last build of the stage, so that make redoes exactly the stages whose inputs changed
#   stage.sh begin NAME FILES...  as the stage starts: drops the record and notes the hash of FILES
#   stage.sh end   NAME FILES...  once the stage has ended: records that hash in BUILD/NAME.built, but only when FILES
#                                 still hold it and every project file that the stage sourced or read as constraints
#                                 (BUILD/NAME.read, written by flow/settings/common.tcl) is among FILES; otherwise the
#                                 stage is left without a record and is redone by the next make
set -eu
action=$1
name=$2
shift 2
build=${FLOW_BUILD:?FLOW_BUILD is not set}
root=${FLOW_ROOT:?FLOW_ROOT is not set}
mkdir -p "$build"

content_hash() {
    (echo "$@"; cat "$@") | sha1sum | cut -c1-40
}

case $action in
need)
    hash=$(content_hash "$@")
    if [ "$(cat "$build/$name.built" 2>/dev/null)" != "$hash" ]; then
        echo "$hash" > "$build/$name.stamp"
    fi
    ;;
begin)
    rm -f "$build/$name.built" "$build/$name.read"
    content_hash "$@" > "$build/$name.reading"
    ;;
end)
    hash=$(cat "$build/$name.reading")
    rm -f "$build/$name.reading"
    if [ "$(content_hash "$@")" != "$hash" ]; then
        echo "stage $name: an input changed while it ran; it has no record and is redone by the next make"
        exit 0
    fi
    undeclared=""
    if [ -f "$build/$name.read" ]; then
        for file in $(sort -u "$build/$name.read"); do
            case $file in
            "$root"/*)
                relative=${file#"$root"/}
                listed=no
                for input in "$@"; do
                    [ "$input" = "$relative" ] && listed=yes
                done
                [ $listed = yes ] || undeclared="$undeclared $relative"
                ;;
            esac
        done
    fi
    if [ -n "$undeclared" ]; then
        echo "stage $name read files that its input list lacks:$undeclared; it has no record and is redone by the next make"
        exit 0
    fi
    echo "$hash" > "$build/$name.built"
    ;;
*)
    echo "stage.sh: unknown action $action" >&2
    exit 2
    ;;
esac
