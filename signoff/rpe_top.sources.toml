# Supply sources: the bumps on a 50 um lattice, VDD and VSS alternating.
# Each bump feeds the M9 straps of its net under its 16 um pad. The grid
# stage writes these points, and the outline check holds this list to them.
[power]
sources.VDD = [
    ["M9", 37.000, 29.160], ["M9", 37.000, 33.160], ["M9", 37.000, 37.160], ["M9", 37.000, 41.160],
    ["M9", 43.000, 29.160], ["M9", 43.000, 33.160], ["M9", 43.000, 37.160], ["M9", 43.000, 41.160],
    ["M9", 49.000, 29.160], ["M9", 49.000, 33.160], ["M9", 49.000, 37.160], ["M9", 49.000, 41.160],
    ["M9", 37.000, 129.160], ["M9", 37.000, 133.160], ["M9", 37.000, 137.160], ["M9", 37.000, 141.160],
    ["M9", 43.000, 129.160], ["M9", 43.000, 133.160], ["M9", 43.000, 137.160], ["M9", 43.000, 141.160],
    ["M9", 49.000, 129.160], ["M9", 49.000, 133.160], ["M9", 49.000, 137.160], ["M9", 49.000, 141.160],
    ["M9", 91.000, 79.160], ["M9", 91.000, 83.160], ["M9", 91.000, 87.160], ["M9", 91.000, 91.160],
    ["M9", 97.000, 79.160], ["M9", 97.000, 83.160], ["M9", 97.000, 87.160], ["M9", 97.000, 91.160],
    ["M9", 103.000, 79.160], ["M9", 103.000, 83.160], ["M9", 103.000, 87.160], ["M9", 103.000, 91.160],
    ["M9", 91.000, 179.160], ["M9", 91.000, 183.160], ["M9", 91.000, 187.160], ["M9", 91.000, 191.160],
    ["M9", 97.000, 179.160], ["M9", 97.000, 183.160], ["M9", 97.000, 187.160], ["M9", 97.000, 191.160],
    ["M9", 103.000, 179.160], ["M9", 103.000, 183.160], ["M9", 103.000, 187.160], ["M9", 103.000, 191.160],
    ["M9", 139.000, 29.160], ["M9", 139.000, 33.160], ["M9", 139.000, 37.160], ["M9", 139.000, 41.160],
    ["M9", 145.000, 29.160], ["M9", 145.000, 33.160], ["M9", 145.000, 37.160], ["M9", 145.000, 41.160],
    ["M9", 151.000, 29.160], ["M9", 151.000, 33.160], ["M9", 151.000, 37.160], ["M9", 151.000, 41.160],
    ["M9", 139.000, 129.160], ["M9", 139.000, 133.160], ["M9", 139.000, 137.160], ["M9", 139.000, 141.160],
    ["M9", 145.000, 129.160], ["M9", 145.000, 133.160], ["M9", 145.000, 137.160], ["M9", 145.000, 141.160],
    ["M9", 151.000, 129.160], ["M9", 151.000, 133.160], ["M9", 151.000, 137.160], ["M9", 151.000, 141.160],
    ["M9", 187.000, 79.160], ["M9", 187.000, 83.160], ["M9", 187.000, 87.160], ["M9", 187.000, 91.160],
    ["M9", 193.000, 79.160], ["M9", 193.000, 83.160], ["M9", 193.000, 87.160], ["M9", 193.000, 91.160],
    ["M9", 199.000, 79.160], ["M9", 199.000, 83.160], ["M9", 199.000, 87.160], ["M9", 199.000, 91.160],
    ["M9", 187.000, 179.160], ["M9", 187.000, 183.160], ["M9", 187.000, 187.160], ["M9", 187.000, 191.160],
    ["M9", 193.000, 179.160], ["M9", 193.000, 183.160], ["M9", 193.000, 187.160], ["M9", 193.000, 191.160],
    ["M9", 199.000, 179.160], ["M9", 199.000, 183.160], ["M9", 199.000, 187.160], ["M9", 199.000, 191.160],
    ["M9", 241.000, 29.160], ["M9", 241.000, 33.160], ["M9", 241.000, 37.160], ["M9", 241.000, 41.160],
    ["M9", 247.000, 29.160], ["M9", 247.000, 33.160], ["M9", 247.000, 37.160], ["M9", 247.000, 41.160],
    ["M9", 253.000, 29.160], ["M9", 253.000, 33.160], ["M9", 253.000, 37.160], ["M9", 253.000, 41.160],
    ["M9", 241.000, 129.160], ["M9", 241.000, 133.160], ["M9", 241.000, 137.160], ["M9", 241.000, 141.160],
    ["M9", 247.000, 129.160], ["M9", 247.000, 133.160], ["M9", 247.000, 137.160], ["M9", 247.000, 141.160],
    ["M9", 253.000, 129.160], ["M9", 253.000, 133.160], ["M9", 253.000, 137.160], ["M9", 253.000, 141.160],
    ["M9", 289.000, 79.160], ["M9", 289.000, 83.160], ["M9", 289.000, 87.160], ["M9", 289.000, 91.160],
    ["M9", 295.000, 79.160], ["M9", 295.000, 83.160], ["M9", 295.000, 87.160], ["M9", 295.000, 91.160],
    ["M9", 301.000, 79.160], ["M9", 301.000, 83.160], ["M9", 301.000, 87.160], ["M9", 301.000, 91.160],
    ["M9", 289.000, 179.160], ["M9", 289.000, 183.160], ["M9", 289.000, 187.160], ["M9", 289.000, 191.160],
    ["M9", 295.000, 179.160], ["M9", 295.000, 183.160], ["M9", 295.000, 187.160], ["M9", 295.000, 191.160],
    ["M9", 301.000, 179.160], ["M9", 301.000, 183.160], ["M9", 301.000, 187.160], ["M9", 301.000, 191.160],
    ["M9", 337.000, 29.160], ["M9", 337.000, 33.160], ["M9", 337.000, 37.160], ["M9", 337.000, 41.160],
    ["M9", 343.000, 29.160], ["M9", 343.000, 33.160], ["M9", 343.000, 37.160], ["M9", 343.000, 41.160],
    ["M9", 349.000, 29.160], ["M9", 349.000, 33.160], ["M9", 349.000, 37.160], ["M9", 349.000, 41.160],
    ["M9", 337.000, 129.160], ["M9", 337.000, 133.160], ["M9", 337.000, 137.160], ["M9", 337.000, 141.160],
    ["M9", 343.000, 129.160], ["M9", 343.000, 133.160], ["M9", 343.000, 137.160], ["M9", 343.000, 141.160],
    ["M9", 349.000, 129.160], ["M9", 349.000, 133.160], ["M9", 349.000, 137.160], ["M9", 349.000, 141.160],
    ["M9", 391.000, 79.160], ["M9", 391.000, 83.160], ["M9", 391.000, 87.160], ["M9", 391.000, 91.160],
    ["M9", 397.000, 79.160], ["M9", 397.000, 83.160], ["M9", 397.000, 87.160], ["M9", 397.000, 91.160],
    ["M9", 403.000, 79.160], ["M9", 403.000, 83.160], ["M9", 403.000, 87.160], ["M9", 403.000, 91.160],
    ["M9", 391.000, 179.160], ["M9", 391.000, 183.160], ["M9", 391.000, 187.160], ["M9", 391.000, 191.160],
    ["M9", 397.000, 179.160], ["M9", 397.000, 183.160], ["M9", 397.000, 187.160], ["M9", 397.000, 191.160],
    ["M9", 403.000, 179.160], ["M9", 403.000, 183.160], ["M9", 403.000, 187.160], ["M9", 403.000, 191.160],
]
sources.VSS = [
    ["M9", 40.000, 79.160], ["M9", 40.000, 83.160], ["M9", 40.000, 87.160], ["M9", 40.000, 91.160],
    ["M9", 46.000, 79.160], ["M9", 46.000, 83.160], ["M9", 46.000, 87.160], ["M9", 46.000, 91.160],
    ["M9", 52.000, 79.160], ["M9", 52.000, 83.160], ["M9", 52.000, 87.160], ["M9", 52.000, 91.160],
    ["M9", 40.000, 179.160], ["M9", 40.000, 183.160], ["M9", 40.000, 187.160], ["M9", 40.000, 191.160],
    ["M9", 46.000, 179.160], ["M9", 46.000, 183.160], ["M9", 46.000, 187.160], ["M9", 46.000, 191.160],
    ["M9", 52.000, 179.160], ["M9", 52.000, 183.160], ["M9", 52.000, 187.160], ["M9", 52.000, 191.160],
    ["M9", 88.000, 29.160], ["M9", 88.000, 33.160], ["M9", 88.000, 37.160], ["M9", 88.000, 41.160],
    ["M9", 94.000, 29.160], ["M9", 94.000, 33.160], ["M9", 94.000, 37.160], ["M9", 94.000, 41.160],
    ["M9", 100.000, 29.160], ["M9", 100.000, 33.160], ["M9", 100.000, 37.160], ["M9", 100.000, 41.160],
    ["M9", 88.000, 129.160], ["M9", 88.000, 133.160], ["M9", 88.000, 137.160], ["M9", 88.000, 141.160],
    ["M9", 94.000, 129.160], ["M9", 94.000, 133.160], ["M9", 94.000, 137.160], ["M9", 94.000, 141.160],
    ["M9", 100.000, 129.160], ["M9", 100.000, 133.160], ["M9", 100.000, 137.160], ["M9", 100.000, 141.160],
    ["M9", 142.000, 79.160], ["M9", 142.000, 83.160], ["M9", 142.000, 87.160], ["M9", 142.000, 91.160],
    ["M9", 148.000, 79.160], ["M9", 148.000, 83.160], ["M9", 148.000, 87.160], ["M9", 148.000, 91.160],
    ["M9", 154.000, 79.160], ["M9", 154.000, 83.160], ["M9", 154.000, 87.160], ["M9", 154.000, 91.160],
    ["M9", 142.000, 179.160], ["M9", 142.000, 183.160], ["M9", 142.000, 187.160], ["M9", 142.000, 191.160],
    ["M9", 148.000, 179.160], ["M9", 148.000, 183.160], ["M9", 148.000, 187.160], ["M9", 148.000, 191.160],
    ["M9", 154.000, 179.160], ["M9", 154.000, 183.160], ["M9", 154.000, 187.160], ["M9", 154.000, 191.160],
    ["M9", 190.000, 29.160], ["M9", 190.000, 33.160], ["M9", 190.000, 37.160], ["M9", 190.000, 41.160],
    ["M9", 196.000, 29.160], ["M9", 196.000, 33.160], ["M9", 196.000, 37.160], ["M9", 196.000, 41.160],
    ["M9", 202.000, 29.160], ["M9", 202.000, 33.160], ["M9", 202.000, 37.160], ["M9", 202.000, 41.160],
    ["M9", 190.000, 129.160], ["M9", 190.000, 133.160], ["M9", 190.000, 137.160], ["M9", 190.000, 141.160],
    ["M9", 196.000, 129.160], ["M9", 196.000, 133.160], ["M9", 196.000, 137.160], ["M9", 196.000, 141.160],
    ["M9", 202.000, 129.160], ["M9", 202.000, 133.160], ["M9", 202.000, 137.160], ["M9", 202.000, 141.160],
    ["M9", 238.000, 79.160], ["M9", 238.000, 83.160], ["M9", 238.000, 87.160], ["M9", 238.000, 91.160],
    ["M9", 244.000, 79.160], ["M9", 244.000, 83.160], ["M9", 244.000, 87.160], ["M9", 244.000, 91.160],
    ["M9", 250.000, 79.160], ["M9", 250.000, 83.160], ["M9", 250.000, 87.160], ["M9", 250.000, 91.160],
    ["M9", 238.000, 179.160], ["M9", 238.000, 183.160], ["M9", 238.000, 187.160], ["M9", 238.000, 191.160],
    ["M9", 244.000, 179.160], ["M9", 244.000, 183.160], ["M9", 244.000, 187.160], ["M9", 244.000, 191.160],
    ["M9", 250.000, 179.160], ["M9", 250.000, 183.160], ["M9", 250.000, 187.160], ["M9", 250.000, 191.160],
    ["M9", 292.000, 29.160], ["M9", 292.000, 33.160], ["M9", 292.000, 37.160], ["M9", 292.000, 41.160],
    ["M9", 298.000, 29.160], ["M9", 298.000, 33.160], ["M9", 298.000, 37.160], ["M9", 298.000, 41.160],
    ["M9", 304.000, 29.160], ["M9", 304.000, 33.160], ["M9", 304.000, 37.160], ["M9", 304.000, 41.160],
    ["M9", 292.000, 129.160], ["M9", 292.000, 133.160], ["M9", 292.000, 137.160], ["M9", 292.000, 141.160],
    ["M9", 298.000, 129.160], ["M9", 298.000, 133.160], ["M9", 298.000, 137.160], ["M9", 298.000, 141.160],
    ["M9", 304.000, 129.160], ["M9", 304.000, 133.160], ["M9", 304.000, 137.160], ["M9", 304.000, 141.160],
    ["M9", 340.000, 79.160], ["M9", 340.000, 83.160], ["M9", 340.000, 87.160], ["M9", 340.000, 91.160],
    ["M9", 346.000, 79.160], ["M9", 346.000, 83.160], ["M9", 346.000, 87.160], ["M9", 346.000, 91.160],
    ["M9", 352.000, 79.160], ["M9", 352.000, 83.160], ["M9", 352.000, 87.160], ["M9", 352.000, 91.160],
    ["M9", 340.000, 179.160], ["M9", 340.000, 183.160], ["M9", 340.000, 187.160], ["M9", 340.000, 191.160],
    ["M9", 346.000, 179.160], ["M9", 346.000, 183.160], ["M9", 346.000, 187.160], ["M9", 346.000, 191.160],
    ["M9", 352.000, 179.160], ["M9", 352.000, 183.160], ["M9", 352.000, 187.160], ["M9", 352.000, 191.160],
    ["M9", 388.000, 29.160], ["M9", 388.000, 33.160], ["M9", 388.000, 37.160], ["M9", 388.000, 41.160],
    ["M9", 394.000, 29.160], ["M9", 394.000, 33.160], ["M9", 394.000, 37.160], ["M9", 394.000, 41.160],
    ["M9", 400.000, 29.160], ["M9", 400.000, 33.160], ["M9", 400.000, 37.160], ["M9", 400.000, 41.160],
    ["M9", 388.000, 129.160], ["M9", 388.000, 133.160], ["M9", 388.000, 137.160], ["M9", 388.000, 141.160],
    ["M9", 394.000, 129.160], ["M9", 394.000, 133.160], ["M9", 394.000, 137.160], ["M9", 394.000, 141.160],
    ["M9", 400.000, 129.160], ["M9", 400.000, 133.160], ["M9", 400.000, 137.160], ["M9", 400.000, 141.160],
]
