::blu::geometry
