# Numbered budgets at the mean arrival

# Read the reference arrivals of each clock
/^# [a-z_]+: reference register / {
    clock = $2; sub(/:$/, "", clock)
    for (i = 1; i < NF; i++) {
        if ($i == "early") early[clock] = $(i + 1) + 0
        if ($i == "late") late[clock] = $(i + 1) + 0
    }
}

# Move every port budget to the mean of its clock
/^set_(input|output)_delay / && / -clock [a-z_]+ -(max|min) / {
    for (i = 1; i < NF; i++) if ($i == "-clock") clock = $(i + 1)
    half = (late[clock] - early[clock]) / 2
    for (i = 1; i < NF; i++) {
        if ($i == "-max") { $(i + 1) = sprintf("%.4f", $(i + 1) - half); break }
        if ($i == "-min") { $(i + 1) = sprintf("%.4f", $(i + 1) + half); break }
    }
}

{ print }
