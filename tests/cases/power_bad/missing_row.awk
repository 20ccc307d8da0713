# The instance table without the row of its first hold buffer
BEGIN { FS = "\t" }

!removed && $1 ~ /^hold/ {
    removed = $1
    next
}

{ print }
